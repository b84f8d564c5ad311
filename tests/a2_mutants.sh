#!/usr/bin/env bash
# Mutants of the A2 overlay gate against the A2 bench: tests/a2_mutants.sh [OPTIONS] [PATCH...]
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/a2_mutants.sh [--design FILE] [--copy DIR] [--unchanged] [PATCH...]

Builds the A2 bench once unchanged, which must pass, and once for each mutant
patch (eco/a2/mutants/*.patch unless patches are given), each of which must
make it fail. The script fails on a survivor, on a patch that does not apply
and on a build that breaks.

  --design FILE  design file of the bench (design.json, design_135.json or
                 design_1k.json)
  --copy DIR     an A2 copy with its cases already made, in place of a new
                 one made from this tree
  --unchanged    add a mutant that changes nothing, which must survive and so
                 fail the script

MUTANT_DIR sets the work folder (build/a2_mutants/DESIGN), MUTANT_RUNS the
bench runs (overlay_gate) and BENCH_JOBS the jobs of each build (2).
EOF
}

design=design.json
copy=
unchanged=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --copy) copy=$(realpath -m "$2"); shift 2 ;;
    --unchanged) unchanged=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) break ;;
  esac
done
patches=()
for patch in "$@"; do
  patches+=("$(realpath -m "$patch")")
done
if [ -n "${MUTANT_DIR:-}" ]; then
  work=$(realpath -m "$MUTANT_DIR")
fi

cd "$(dirname "$0")/.."
work=${work:-$PWD/build/a2_mutants/$(basename "$design" .json)}
read -r -a runs <<< "${MUTANT_RUNS:-overlay_gate}"
if [ ${#patches[@]} -eq 0 ]; then
  patches=("$PWD"/eco/a2/mutants/*.patch)
fi
for patch in "${patches[@]}"; do
  test -f "$patch" || { echo "FAIL no patch $patch"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# A2 copy, patched in the order that make uses for A1
if [ -z "$copy" ]; then
  copy=$work/src
  mkdir -p "$copy"
  tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$copy"
  for patch in eco/a1/erasure/{rtl,model,bench}.patch eco/a1/lock_loss/{rtl,model,bench}.patch \
      eco/a2/{rtl,model,bench}.patch; do
    patch -d "$copy" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$work/src.log" 2>&1 \
      || { cat "$work/src.log"; echo "FAIL $patch does not apply to the copy"; exit 1; }
  done
  python3 "$copy/model/gen_cases.py" --out "$copy/tests/cases" "${runs[@]}" > "$work/cases.log" 2>&1 \
    || { tail -5 "$work/cases.log"; echo "FAIL the A2 model writes no cases"; exit 1; }
fi
test -f "$copy/$design" || { echo "FAIL no $design in $copy"; exit 1; }

# The unchanged design needs no patch, so it gets an empty one.
: > "$work/none.patch"
if [ "$unchanged" = 1 ]; then
  printf '%s\n' '--- a/rtl/tdmd_demapper.sv' '+++ b/rtl/tdmd_demapper.sv' '@@ -1 +1,2 @@' \
    "$(sed -n '1s/^/ /p' "$copy/rtl/tdmd_demapper.sv")" '+// unchanged' > "$work/unchanged.patch"
  patches+=("$work/unchanged.patch")
fi

# Build and run one design: the RTL of the copy with the patch applied.
# Prints the outcome and the first error of the bench.
bench() {
  local name=$1 patch=$2 folder=$work/$1
  mkdir -p "$folder"
  cp -r "$copy/rtl" "$folder/rtl"
  if [ -s "$patch" ] && ! patch -d "$folder" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$folder/patch.log" 2>&1; then
    echo "error the patch does not apply, see $folder/patch.log"
    return
  fi
  python3 - "$copy/$design" "$folder" > "$folder/design.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
json.dump(design, sys.stdout, indent=2)
EOF
  BENCH_DIR=$folder/bench "$copy/tests/run_bench.sh" "$folder/design.json" "${runs[@]}" > "$folder/bench.log" 2>&1 || true
  if [ ! -f "$folder/bench/summary.txt" ]; then
    echo "error the bench did not build, see $folder/bench.log"
  elif grep -q ' FAIL ' "$folder/bench/summary.txt"; then
    echo "fails $(grep -h -m 1 '^ERROR' "$folder"/bench/run.*.log || echo 'with no error line')"
  elif [ "$(grep -c ' pass ' "$folder/bench/summary.txt")" = "${#runs[@]}" ]; then
    echo "passes every run"
  else
    echo "error the bench ran $(wc -l < "$folder/bench/summary.txt") of ${#runs[@]} runs"
  fi
}

status=0
outcome=$(bench unchanged_a2 "$work/none.patch")
printf '%-16s %-8s %s\n' A2 reference "$outcome" | tee "$work/summary.txt"
[ "${outcome%% *}" = passes ] || { echo "FAIL the unchanged A2 must pass"; exit 1; }

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  outcome=$(bench "$name" "$patch")
  case ${outcome%% *} in
    fails) verdict=killed; detail=${outcome#fails } ;;
    passes) verdict=SURVIVED; detail="the bench $outcome"; status=1 ;;
    *) verdict=ERROR; detail=${outcome#error }; status=1 ;;
  esac
  printf '%-16s %-8s %s\n' "$name" "$verdict" "$detail" | tee -a "$work/summary.txt"
done

killed=$(grep -c ' killed ' "$work/summary.txt" || true)
echo "mutants of the A2 gate on $design, runs ${runs[*]}: $killed of ${#patches[@]} killed"
if [ "$status" != 0 ]; then
  echo "FAIL every mutant must build and make the bench fail"
fi
exit "$status"
