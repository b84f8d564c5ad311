#!/usr/bin/env bash
# Locked bench runs in four states: tools/bench_sim.sh DESIGN_JSON OUT_DIR [TEST...]
set -euo pipefail

design=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
cd "$(dirname "$0")/.."
mkdir -p "$out"
rm -f "$out"/*.log "$out/summary.txt"

# File list: the kit's SRAM models for the design's macros, the clock gate and tie models, RTL and bench.
# BENCH_RTL replaces the design's RTL files, as in tb/run.sh.
python3 - "$design" "${BENCH_RTL:-}" > "$out/files.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [f"{sram}/{name}.v" for name in design["macros"]]
models += [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/models/sg13g2_slgcp_1.v",
           "tests/models/sg13g2_tiehi.v", "tests/models/sg13g2_tielo.v"]
rtl = sys.argv[2].split() or design["files"]
for path in models + rtl + bench["files"]:
    if not os.path.isfile(path):
        sys.exit(f"missing file: {path}")
    print(path)
for folder in design["inc"] + bench["inc"]:
    print(f"+incdir+{folder}")
for define in ["FUNCTIONAL", "UNIT_DELAY="] + design.get("defines", []) + bench.get("defines", []):
    print(f"-D{define}")
PY

read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design"
}
top=$(read_design 'design["bench"]["top"]')
period=$(read_design 'design["clocks"][0]["period_ns"]')
mapfile -t runs < <(read_design '"\n".join(design["bench"]["plusargs"])')

# Runs one after another, each on SIM_THREADS threads of the simulator (2 by default).
# A run passes on exit status 0 with BENCH PASS as its last line.
for args in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$args")
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  name=$(sed 's/^+//; s/ +/,/g' <<< "$args")
  log=$out/$name.log
  status=0
  # shellcheck disable=SC2086
  timeout "${BENCH_TIMEOUT:-600}" tools/sim.sh "$out/files.f" "$top" $args +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-68s %-4s exit %-3s %3s errors\n' "$name" "$verdict" "$status" "$(grep -c '^ERROR' "$log" || true)"
done | tee "$out/summary.txt"

passed=$(grep -c ' pass ' "$out/summary.txt" || true)
failed=$(grep -c ' FAIL ' "$out/summary.txt" || true)
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
