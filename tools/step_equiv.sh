#!/bin/bash
# Step proofs of B0, unit by unit: tools/step_equiv.sh
set -uo pipefail

root=$(pwd)
build=$(realpath -m "${BUILD_DIR:-build}")
work=$build/step_equiv
a2_rtl=$build/a2/src/rtl
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
threads=4

if [ ! -f "$a2_rtl/tdmd_datapath.sv" ]; then
    echo "STEP EQUIVALENCE ERROR: no A2 sources in $a2_rtl"
    exit 2
fi
rm -rf "$work"
mkdir -p "$work/designs"

# modules of each unit
declare -A modules=(
    [strip_loop]="strip_loop"
    [demapper]="demapper"
    [estimator]="clock_gate estimator"
    [datapath]="clock_gate input nco derotator strip_loop estimator demapper diversity output datapath"
    [cdc]="sync clock_gate cdc"
)

# Both sides of a proof are read through a wrapper of the same name, with the unit as u_unit, so that the
# checker pairs registers by name. Without it the datapath found no relation in 14 minutes.
sources() {
    local side=$1 unit=$2 module file
    for module in ${modules[$unit]}; do
        case $side in
            a0) file=$root/rtl/tdmd_$module.sv ;;
            a2) file=$a2_rtl/tdmd_$module.sv ;;
            b0) file=$root/rtl/b0/tdmd_$module.sv
                [ -f "$file" ] || file=$root/rtl/tdmd_$module.sv ;;
            *) file=$work/designs/$side/tdmd_$module.sv
                [ -f "$file" ] || file=$root/rtl/b0/tdmd_$module.sv
                [ -f "$file" ] || file=$root/rtl/tdmd_$module.sv ;;
        esac
        echo "$file"
    done
    case $unit:$side in
        cdc:a*) echo "$root/tests/step_proofs/step_cdc_a0.sv" ;;
        *) echo "$root/tests/step_proofs/step_$unit.sv" ;;
    esac
}

# edited copies of B0 for a bad input and a diagnosis
edit_copy() {
    local name=$1 module=$2 expression=$3 count
    mkdir -p "$work/designs/$name"
    sed -e "$expression" "$root/rtl/b0/tdmd_$module.sv" > "$work/designs/$name/tdmd_$module.sv"
    count=$(diff "$root/rtl/b0/tdmd_$module.sv" "$work/designs/$name/tdmd_$module.sv" | grep -c '^>')
    if [ "$count" -eq 0 ]; then
        echo "STEP EQUIVALENCE ERROR: the edit of $name changed nothing"
        exit 2
    fi
}
edit_copy b0_lock_from_carrier0 estimator 's/assign lock_now = lock\[error_slot\];/assign lock_now = lock[0];/'
edit_copy b0_copies_reset_1 datapath "s/\(config_[a-z]*_en_q *<= \)1'b0;/\11'b1;/"

# reference, always B0's unit or an edited copy
# The checker holds only inputs of the reference and refuses a port that one side lacks, so the held enables
# stand on both sides and A0's and A2's wrappers leave them unread.
reference() {
    local side=$1 unit=$2 folder=$work/designs/ref_$1_$2 files
    [ -f "$folder/ref.v" ] && return 0
    mkdir -p "$folder"
    mapfile -t files < <(sources "$side" "$unit")
    gatesyn ref --top "step_$unit" --lib "$cell_lib" --threads $threads --findings "$folder/findings.txt" \
        -o "$folder/ref.v" "${files[@]}" > "$folder/ref.log" 2>&1
}

# netlist of the other side, with its stages for the checker
netlist() {
    local side=$1 unit=$2 folder=$work/designs/net_$1_$2 files
    [ -f "$folder/net.v" ] && return 0
    mkdir -p "$folder"
    mapfile -t files < <(sources "$side" "$unit")
    gatesyn --top "step_$unit" --lib "$cell_lib" --lef "$tech_lef" --threads $threads --same-polarity \
        --registers keep --period 8510 --stages "$folder/stages" -o "$folder/net.v" "${files[@]}" \
        > "$folder/synth.log" 2>&1
}

failures=0
printf '%-11s %-42s %-9s %s\n' UNIT ENABLES AGAINST VERDICT

# prove NAME KIND UNIT REFERENCE_SIDE NETLIST_SIDE ENABLES AGAINST CLOCKS CONSTANTS
# KIND is proof (must pass), bad (must differ) or trial (any answer is reported)
prove() {
    local name=$1 kind=$2 unit=$3 ref_side=$4 net_side=$5 enables=$6 against=$7 clocks=$8 constants=$9
    local folder=$work/$name status=0 start seconds verdict line rules=""
    mkdir -p "$folder/in"
    if ! reference "$ref_side" "$unit" || ! netlist "$net_side" "$unit"; then
        printf '%-11s %-42s %-9s %s\n' "$unit" "$enables" "$against" "ERROR: synthesis or reference failed"
        failures=$((failures + 1))
        return
    fi
    cp "$work/designs/ref_${ref_side}_$unit"/ref.v* "$folder/in/"
    cp "$work/designs/net_${net_side}_$unit/net.v" "$folder/in/"
    cp -r "$work/designs/net_${net_side}_$unit/stages" "$folder/in/stages"
    # Two clocks leave crossings and glitches to the bench.
    [[ $clocks == *,* ]] && rules="control_rule: off"
    cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'step_$unit'
verilog_design2_top: 'step_$unit'
liberty_files: ['$cell_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$rules
constants: {$constants}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
trace_vcd: 'difference.vcd'
JOB

    start=$EPOCHREALTIME
    (cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    seconds=$(python3 -c "print(f'{$EPOCHREALTIME - $start:.1f}')")
    line=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$folder/eqcheck.out" | tail -1)
    [ -n "$line" ] || line="no verdict line (exit $status)"

    # The checker exits 0 on a proof and 1 on a difference; anything else is no answer.
    case $kind:$status in
        proof:0) verdict="PASS" ;;
        proof:1) verdict="FAIL: differs"; failures=$((failures + 1)) ;;
        bad:1) verdict="FAIL as it must" ;;
        bad:0) verdict="PASS where a difference is due"; failures=$((failures + 1)) ;;
        trial:0) verdict="EQUIVALENT" ;;
        trial:1) verdict="DIFFERS" ;;
        *) verdict="ERROR: no answer"; failures=$((failures + 1)) ;;
    esac
    printf '%-11s %-42s %-9s %s, %s, %s s\n' "$unit" "$enables" "$against" "$verdict" "$line" "$seconds"
    if [ "$kind:$status" = trial:1 ]; then
        grep -o 'Found difference for PO: .*' "$folder/eqcheck.out" | head -1 | sed 's/^/    /'
    fi
}

# carrier loop: A1's erasure gate
prove strip_loop_0_a0 proof strip_loop b0 a0 "erase_en=0" A0 "'clk'" "erase_en: 0"
prove strip_loop_1_a2 proof strip_loop b0 a2 "erase_en=1" A2 "'clk'" "erase_en: 1"
prove strip_loop_1_a0 bad strip_loop b0 a0 "erase_en=1" "A0 (bad)" "'clk'" "erase_en: 1"
prove strip_loop_0_a2 bad strip_loop b0 a2 "erase_en=0" "A2 (bad)" "'clk'" "erase_en: 0"

# demapper: A2's gate on the unlocked overlay
prove demapper_0_a0 proof demapper b0 a0 "overlay_en=0" A0 "'clk'" "overlay_en: 0"
prove demapper_1_a2 proof demapper b0 a2 "overlay_en=1" A2 "'clk'" "overlay_en: 1"
prove demapper_1_a0 bad demapper b0 a0 "overlay_en=1" "A0 (bad)" "'clk'" "overlay_en: 1"
prove demapper_0_a2 bad demapper b0 a2 "overlay_en=0" "A2 (bad)" "'clk'" "overlay_en: 0"

# estimator: B0's adds only the output symbol_lock, which the wrapper leaves unread
prove estimator_a0 proof estimator b0 a0 "none, symbol_lock unread" A0 "'clk'" "test_enable: 0"
prove estimator_bad bad estimator b0_lock_from_carrier0 a0 "none, lock read from carrier 0" "A0 (bad)" "'clk'" "test_enable: 0"

# whole datapath, with the copies of the enables that load at the configuration transfer
prove datapath_0_a0 proof datapath b0 a0 "erase_en=0 overlay_en=0" A0 "'clk'" "scan_en: 0, erase_en: 0, overlay_en: 0"
prove datapath_1_a0 bad datapath b0 a0 "erase_en=1 overlay_en=1" "A0 (bad)" "'clk'" "scan_en: 0, erase_en: 1, overlay_en: 1"
# Until the first transfer the copies hold their reset value 0 and A2's gates are already on, so this one may
# differ for real. The copy with the copies reset to 1 tells whether that is the whole difference.
prove datapath_1_a2 trial datapath b0 a2 "erase_en=1 overlay_en=1" A2 "'clk'" "scan_en: 0, erase_en: 1, overlay_en: 1"
prove datapath_1_a2_copies_1 proof datapath b0_copies_reset_1 a2 "erase_en=1 overlay_en=1, copies reset 1" A2 "'clk'" "scan_en: 0, erase_en: 1, overlay_en: 1"

# configuration crossing, against A0's with the enable outputs tied low
prove cdc_0_a0 proof cdc b0 a0 "erase_en_next=0 overlay_en_next=0" A0 "'pclk', 'clk_dmd'" "test_enable: 0, erase_en_next: 0, overlay_en_next: 0"
prove cdc_1_a0 bad cdc b0 a0 "erase_en_next=1 overlay_en_next=1" "A0 (bad)" "'pclk', 'clk_dmd'" "test_enable: 0, erase_en_next: 1, overlay_en_next: 1"

if [ $failures -ne 0 ]; then
    echo "STEP EQUIVALENCE FAIL: $failures line(s) not as required"
    exit 1
fi
echo "STEP EQUIVALENCE PASS"
