#!/usr/bin/env bash
# usage: tb/rates.sh [BINS [REPORTS]]
# runs full_load and full_load_mixed in both images at once, four simulations in all, each image
# built in its own folder under build/rates
set -uo pipefail
cd "$(dirname "$0")/.."

bins=${1:-52}
reports=${2:-1000}
out=build/rates
mkdir -p "$out"
echo "tb: full-load runs of $reports reports at BINS=$bins, commit $(git describe --always --dirty 2>/dev/null || echo unknown)"

# plusargs given by the caller come first, so they win
export TB_PARALLEL=1 TB_TIME_LIMIT=${TB_TIME_LIMIT:-10800}
export TB_PLUSARGS="${TB_PLUSARGS:-} +reports=$reports +limit_us=$((reports * 170 + 5000))"

pids=()
for nh in 4 8; do
  (
    start=$(date +%s)
    TB_WORK=$out/top-$nh-$bins tb/run.sh top "full_load full_load_mixed" "$nh" "$bins" >"$out/nh$nh-$bins.log" 2>&1
    status=$?
    echo "tb: NH=$nh BINS=$bins took $(($(date +%s) - start)) s with its build" >>"$out/nh$nh-$bins.log"
    exit $status
  ) &
  pids+=($!)
done

misses=0
index=0
for nh in 4 8; do
  wait "${pids[$index]}" || misses=$((misses + 1))
  index=$((index + 1))
  cat "$out/nh$nh-$bins.log"
  for scenario in full_load full_load_mixed; do
    log=$out/top-$nh-$bins/sim-$scenario.log
    speed=$(grep -h 'walltime' "$log" 2>/dev/null)
    [ -n "$speed" ] || { echo "tb: FAIL no run time in $log"; misses=$((misses + 1)); continue; }
    echo "tb: $scenario NH=$nh BINS=$bins ${speed#*: }"
  done
done

[ $misses -eq 0 ] || { echo "tb: FAIL full-load runs, $misses misses" >&2; exit 1; }
echo "tb: PASS full-load runs of both images"
