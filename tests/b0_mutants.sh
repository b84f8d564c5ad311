#!/usr/bin/env bash
# Mutants of B0's enables against B0's own bench: tests/b0_mutants.sh [OPTIONS] [PATCH...]
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/b0_mutants.sh [--design FILE] [--reference] [--unchanged] [PATCH...]

Builds B0's own bench (tests/tdmd_b0_tb.sv with the runs of
tests/b0_cases/runs.txt) on the design file's RTL once unchanged, which must
pass, and once for each mutant patch (tests/b0_mutants/*.patch unless patches
are given), each of which must make it fail. The script fails on a survivor,
on a patch that does not apply and on a build that breaks.

  --design FILE  design file whose RTL is built (design_b0.json)
  --reference    build and run the unchanged RTL alone, with BENCH_RTL in
                 place of the design file's RTL list if it is set
  --unchanged    add a mutant that changes nothing, which must survive and so
                 fail the script

MUTANT_DIR sets the work folder (build/b0_mutants/DESIGN), MUTANT_RUNS the
bench runs by test name (all of runs.txt) and BENCH_JOBS the jobs of each
build (2).
EOF
}

design=design_b0.json
reference=0
unchanged=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$(realpath -m "$2"); shift 2 ;;
    --reference) reference=1; shift ;;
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
root=$PWD
design=$(realpath -m "$design")
test -f "$design" || { echo "FAIL no design file $design"; exit 1; }
work=${work:-$root/build/b0_mutants/$(basename "$design" .json)}
if [ "$reference" = 0 ] && [ ${#patches[@]} -eq 0 ]; then
  patches=("$root"/tests/b0_mutants/*.patch)
fi
for patch in "${patches[@]}"; do
  test -f "$patch" || { echo "FAIL no patch $patch"; exit 1; }
done
if [ -n "${BENCH_RTL:-}" ] && { [ ${#patches[@]} -gt 0 ] || [ "$unchanged" = 1 ]; }; then
  echo "FAIL mutants apply to the design file's RTL, not to BENCH_RTL"
  exit 1
fi

# runs by test name, every run of runs.txt unless MUTANT_RUNS names some
runs_file=tests/b0_cases/runs.txt
test -f "$runs_file" || { echo "FAIL no $runs_file"; exit 1; }
mapfile -t all_runs < <(grep -v '^#' "$runs_file" | grep .)
read -r -a wanted <<< "${MUTANT_RUNS:-}"
runs=()
for args in "${all_runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$args")
  if [ ${#wanted[@]} -eq 0 ] || printf '%s\n' "${wanted[@]}" | grep -qx "$test"; then
    runs+=("$args")
  fi
done
[ ${#runs[@]} -gt 0 ] || { echo "FAIL no run of $runs_file selected by '${MUTANT_RUNS:-}'"; exit 1; }
for name in "${wanted[@]}"; do
  printf '%s\n' "${runs[@]}" | grep -q -- "+test=$name\( \|$\)" || { echo "FAIL no run $name in $runs_file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# The unchanged design needs no patch, so it gets an empty one.
: > "$work/none.patch"
if [ "$unchanged" = 1 ]; then
  printf '%s\n' '--- a/rtl/b0/tdmd_regs.sv' '+++ b/rtl/b0/tdmd_regs.sv' '@@ -1 +1,2 @@' \
    "$(sed -n '1s/^/ /p' rtl/b0/tdmd_regs.sv)" '+// unchanged' > "$work/unchanged.patch"
  patches+=("$work/unchanged.patch")
fi

# Build and run one design: a copy of the design file's RTL with the patch
# applied, or BENCH_RTL as it stands. Prints the outcome and the first error.
bench() {
  local name=$1 patch=$2 folder=$work/$1
  mkdir -p "$folder"
  python3 - "$design" "$folder" "${BENCH_RTL:-}" > "$folder/files.txt" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
print("\n".join(sys.argv[3].split() or design["files"]))
EOF
  if [ -z "${BENCH_RTL:-}" ]; then
    while read -r file; do
      mkdir -p "$folder/$(dirname "$file")"
      cp "$file" "$folder/$file"
    done < "$folder/files.txt"
  fi
  if [ -s "$patch" ] && ! patch -d "$folder" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$folder/patch.log" 2>&1; then
    echo "error the patch does not apply, see $folder/patch.log"
    return
  fi
  python3 - "$design" "$folder" "${BENCH_RTL:-}" "${runs[@]}" > "$folder/design.json" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
folder, override, runs = sys.argv[2], sys.argv[3].split(), sys.argv[4:]
design["files"] = override or [folder + "/" + name for name in design["files"]]
design["bench"] = {"top": "tdmd_b0_tb", "files": ["tests/tdmd_b0_tb.sv"], "inc": [], "data": ["tests/b0_cases"],
                   "plusargs": runs}
json.dump(design, sys.stdout, indent=2)
EOF
  BENCH_DIR=$folder/bench tests/run_bench.sh "$folder/design.json" > "$folder/bench.log" 2>&1 || true
  if [ ! -f "$folder/bench/summary.txt" ]; then
    echo "error the bench did not build, see $folder/bench.log"
  elif grep -q ' FAIL ' "$folder/bench/summary.txt"; then
    echo "fails $(grep -c ' FAIL ' "$folder/bench/summary.txt") of ${#runs[@]} runs, first $(grep -h -m 1 '^ERROR' "$folder"/bench/run.*.log | head -n 1 || echo 'with no error line')"
  elif [ "$(grep -c ' pass ' "$folder/bench/summary.txt")" = "${#runs[@]}" ]; then
    echo "passes every run"
  else
    echo "error the bench ran $(wc -l < "$folder/bench/summary.txt") of ${#runs[@]} runs"
  fi
}

status=0
outcome=$(bench unchanged_b0 "$work/none.patch")
printf '%-20s %-8s %s\n' B0 reference "$outcome" | tee "$work/summary.txt"
if [ "$reference" = 1 ]; then
  cat "$work/unchanged_b0/bench/summary.txt" 2>/dev/null || true
fi
[ "${outcome%% *}" = passes ] || { echo "FAIL the unchanged B0 must pass B0's bench"; exit 1; }

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  outcome=$(bench "$name" "$patch")
  case ${outcome%% *} in
    fails) verdict=killed; detail=${outcome#fails } ;;
    passes) verdict=SURVIVED; detail="the bench $outcome"; status=1 ;;
    *) verdict=ERROR; detail=${outcome#error }; status=1 ;;
  esac
  printf '%-20s %-8s %s\n' "$name" "$verdict" "$detail" | tee -a "$work/summary.txt"
done

if [ "$reference" = 1 ]; then
  echo "B0's bench on $(basename "$design"): ${#runs[@]} runs pass"
  exit 0
fi
killed=$(grep -c ' killed ' "$work/summary.txt" || true)
echo "mutants of B0's enables on $(basename "$design"), ${#runs[@]} runs: $killed of ${#patches[@]} killed"
if [ "$status" != 0 ]; then
  echo "FAIL every mutant must build and make the bench fail"
fi
exit "$status"
