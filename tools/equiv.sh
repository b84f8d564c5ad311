#!/bin/bash
# Proves a netlist of the flow equal to the RTL, with scan held off: tools/equiv.sh NETLIST STAGES_DIR
# DESIGN_FILE and SRAM_MASTER name the design; the standard block by default.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder.
work=$(realpath -m "${BUILD_DIR:-build}")/equiv
lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$lib_dir/sg13g2_sram/lib/${SRAM_MASTER:-RM_IHPSG13_1P_512x32_c2_bm_bist}_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference, without the scan outputs that the RTL ties low
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('${DESIGN_FILE:-design.json}'))['files']))")
gatesyn ref --top tdmd --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out --threads 8 \
    --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# netlist copy with scan_out made an inner wire
sed -e '/^module tdmd (/,/);/{/^ *scan_out,$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tdmd'
verilog_design2_top: 'tdmd'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_dmd', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# The checker exits 0 on a proof and 1 on a difference; anything else is no answer.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIVALENCE PASS" ;;
    1) echo "EQUIVALENCE FAIL: the netlist differs from the RTL" ;;
    *) echo "EQUIVALENCE ERROR: no answer (exit $status)" ;;
esac
exit $status
