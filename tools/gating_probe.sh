#!/usr/bin/env bash
# Which register groups synthesis refuses to clock gate: gatesyn runs a tree's own tools/synth.tcl on a copy of its RTL,
# once as it stands and once with each group left out by set_clock_gating -except, and prints SEQ-011 of each run.
# A group whose bits were refused for a late or untimed enable lowers that count by its own bits.
# Run as: tools/gating_probe.sh SOURCE_TREE WORK_DIR
set -euo pipefail

source_tree=$(cd "${1:?source tree}" && pwd)
work=$(mkdir -p "${2:?work folder}" && cd "$2" && pwd)

# groups, as -except patterns
groups=(
  "entry_q=u_datapath*.u_output.entry_q"
  "overlay_q=u_datapath*.u_output.overlay_q"
  "combined_q=u_datapath*.u_output.combined_q"
  "complete_q=u_datapath*.u_output.complete_q"
  "packing_q=u_datapath*.u_diversity.*packing_q"
  "write_index_q=u_datapath*.u_diversity.*write_index_q"
  "record_age_q=u_datapath*.u_diversity.*record_age_q"
  "record_index_q=u_datapath*.u_diversity.*record_index_q"
  "read_index_q=u_datapath*.u_diversity.*read_index_q"
  "wait=u_datapath*.u_diversity.wait_*"
  "transfer=u_cdc.transfer_*"
  "regs=u_regs.*"
)

# The copy keeps every write out of the source tree; the script differs from the flow's only in its thread count
# and the -except list.
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$source_tree/rtl" "$source_tree/constraints" "$work/src/"
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$source_tree/design.json" > "$work/src/files.f"
sed -e 's/^set_thread_count .*/set_thread_count 4/' \
    -e 's/^set_clock_gating -cells sg13g2_slgcp_1$/set_clock_gating -cells sg13g2_slgcp_1 {*}[expr {$::env(GATING_EXCEPT) ne "" ? [list -except $::env(GATING_EXCEPT)] : ""}]/' \
    "$source_tree/tools/synth.tcl" > "$work/probe.tcl"
grep -q 'GATING_EXCEPT' "$work/probe.tcl" || { echo "FAIL  no set_clock_gating line to change in $source_tree/tools/synth.tcl"; exit 1; }

probe() {
  local name=$1 patterns=$2
  (cd "$work/src" && GATING_EXCEPT="$patterns" gatesyn ../probe.tcl "../$name" files.f > "../$name.log" 2>&1) \
    || { echo "FAIL  $name: synthesis stopped, see $work/$name.log"; exit 1; }
  local line
  line=$(grep -h 'SEQ-011' "$work/$name.log") || { echo "FAIL  $name: no SEQ-011 in $work/$name.log"; exit 1; }
  printf '%-16s %s\n' "$name" "${line#*tdmd: }"
}

probe as_is ""
for entry in "${groups[@]}"; do
  probe "${entry%%=*}" "${entry#*=}"
done
