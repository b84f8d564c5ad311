#!/usr/bin/env bash
# Local runs of the top-level testbench on any design file: tests/run_bench.sh DESIGN_JSON [TEST...]
set -euo pipefail

design=$(realpath "$1")
shift
cd "$(dirname "$0")/.."
out=${BENCH_DIR:-build/bench/$(basename "$design" .json)}
jobs=${BENCH_JOBS:-2}
mkdir -p "$out"
rm -f "$out"/run.*.log "$out/summary.txt"

read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design"
}
mapfile -t rtl < <(read_design '"\n".join(design["files"])')
mapfile -t bench < <(read_design '"\n".join(design["bench"]["files"])')
mapfile -t runs < <(read_design '"\n".join(design["bench"]["plusargs"])')
mapfile -t macros < <(read_design '"\n".join(design["macros"])')
top=$(read_design 'design["bench"]["top"]')
period=$(read_design 'design["clocks"][0]["period_ns"]')

# kit models of the design's own SRAMs, the local clock gate model of tb/README.rst, and tie cells for B0
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("${macros[@]/#/$sram/}")
models=("${models[@]/%/.v}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sg13g2_slgcp_1.v \
  tests/models/sg13g2_tiehi.v tests/models/sg13g2_tielo.v)

# build, with the options of tb/run.sh
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups "$jobs" --output-split-cfuncs 1000 \
  --prefix Vbench --top-module "$top" -o bench --Mdir "$out/obj" \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "build failed, see $out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { grep -m 20 'error' "$out/compile.log"; echo "compile failed, see $out/compile.log"; exit 1; }

# A run passes on exit status 0, with BENCH PASS as its last line but figures and statistics, and no error.
run_one() {
  local args=$1 name log status=0 last verdict
  name=$(sed 's/^+//; s/ +/,/g' <<< "$args")
  log=$out/run.$name.log
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1 || status=$?
  last=$(grep -v '^FIGURE \|^- \|^\s*$' "$log" | tail -n 1 || true)
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=pass
  fi
  printf '%-68s %-4s %s\n' "$name" "$verdict" "$(grep -h '^FIGURE' "$log" || true)"
}
export -f run_one
export out period

selected=()
for args in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$args")
  if [ $# -eq 0 ] || printf '%s\n' "$@" | grep -qx "$test"; then
    selected+=("$args")
  fi
done
if [ ${#selected[@]} -gt 0 ]; then
  printf '%s\n' "${selected[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
fi

passed=$(grep -c ' pass ' "$out/summary.txt" 2>/dev/null || true)
failed=$(grep -c ' FAIL ' "$out/summary.txt" 2>/dev/null || true)
echo "${passed:-0} passed, ${failed:-0} failed"
[ "${passed:-0}" -gt 0 ] && [ "${failed:-0}" -eq 0 ]
