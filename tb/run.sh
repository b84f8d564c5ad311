#!/usr/bin/env bash
# Local bench runs, as sign-off makes them (see tb/README.rst)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_DIR:-build/tb}
jobs=${BENCH_JOBS:-2}
mkdir -p "$out"

# files and runs from design.json
read_design() {
  python3 - "$1" <<'PY'
import json, sys
design = json.load(open("design.json"))
if sys.argv[1] == "rtl":
    print("\n".join(design["files"]))
elif sys.argv[1] == "bench":
    print("\n".join(design["bench"]["files"]))
elif sys.argv[1] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    print("\n".join(design["bench"]["plusargs"]))
PY
}

mapfile -t rtl < <(if [ -n "${BENCH_RTL:-}" ]; then printf '%s\n' $BENCH_RTL; else read_design rtl; fi)
mapfile -t bench < <(read_design bench)
mapfile -t runs < <(read_design runs)
period=$(read_design period)

# Kit models. Sign-off supplies its own clock gate model from the Liberty file,
# so tb/models stays out of design.json.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sg13g2_slgcp_1.v)

# build, with the options and optimisation that sign-off uses
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups "$jobs" --output-split-cfuncs 1000 \
  --prefix Vbench --top-module tdmd_tb -o bench --Mdir "$out/obj" ${BENCH_VERILATOR_FLAGS:-} \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; echo "build failed, see $out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { grep -m 20 'error' "$out/compile.log"; echo "compile failed, see $out/compile.log"; exit 1; }

# runs, two at a time
run_one() {
  local args=$1 name log
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$out/run.$name.log
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1 || true
  local verdict cpu
  verdict=$(grep -v '^FIGURE \|^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then verdict=pass; else verdict=FAIL; fi
  printf '%-60s %-5s %6s s  %s\n' "$name" "$verdict" "${cpu:-?}" "$(grep -h '^FIGURE' "$log" || true)"
}
export -f run_one
export out period

selected=()
for args in "${runs[@]}"; do
  test=$(echo "$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -eq 0 ] || printf '%s\n' "$@" | grep -qx "$test"; then
    selected+=("$args")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "built $out/obj/bench, no run selected"
  exit 0
fi
printf '%s\n' "${selected[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
! grep -q ' FAIL ' "$out/summary.txt"
