#!/usr/bin/env bash
# usage: tb/coverage.sh "<scenario> [<scenario> ...]" BINS
# line coverage of rtl/ over the top-level scenarios of both images, COVERAGE_JOBS runs at a time,
# VERILATOR_FLAGS added to the coverage build
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "coverage: FAIL $*" >&2; exit 1; }

[ $# -eq 2 ] || fail "usage: tb/coverage.sh SCENARIOS BINS"
scenarios=$1 bins=$2
[ -n "$scenarios" ] || fail "no scenarios"
command -v verilator_coverage >/dev/null || fail "verilator_coverage not found"
jobs=${COVERAGE_JOBS:-6}
[[ "$jobs" =~ ^[2-9]$|^[1-9][0-9]+$ ]] || fail "COVERAGE_JOBS must be 2 or more"
out=build/coverage
mkdir -p "$out"
rm -f "$out"/merged.dat "$out"/summary.md "$out"/uncovered.txt

# both images side by side, each with half of the jobs
for nh in 4 8; do
  rm -f "$out/top-$nh-$bins"*/coverage-*.dat
  TB_WORK=$out/top-$nh-$bins TB_JOBS=$((jobs / 2)) VERILATOR_FLAGS="--coverage-line ${VERILATOR_FLAGS:-}" \
    tb/run.sh top "$scenarios" "$nh" "$bins" >"$out/run-$nh.log" 2>&1 &
  eval "pid_$nh=$!"
done
misses=0
for nh in 4 8; do
  eval "wait \$pid_$nh" || { echo "coverage: runs of NH=$nh failed, see $out/run-$nh.log" >&2; misses=$((misses + 1)); }
  grep -E '^tb: (PASS|FAIL)' "$out/run-$nh.log"
done

# every run must have left its file
files=""
for nh in 4 8; do
  for s in $scenarios; do
    # a scenario with defines writes into the folder of its build
    f=$(ls "$out/top-$nh-$bins"*/coverage-$s.dat 2>/dev/null | head -1)
    if [ -s "$f" ]; then files="$files $f"; else echo "coverage: no file for $s at NH=$nh" >&2; misses=$((misses + 1)); fi
  done
done
[ -n "$files" ] || fail "no coverage file written"

verilator_coverage --write "$out/merged.dat" $files || fail "merge of the coverage files"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" "$out/merged.dat" >/dev/null || fail "annotation of $out/merged.dat"
python3 tb/coverage_report.py "$out/merged.dat" --minimum 90 --summary "$out/summary.md" \
  --uncovered "$out/uncovered.txt" || misses=$((misses + 1))
[ $misses -eq 0 ] || fail "$misses checks failed"
echo "coverage: PASS"
