#!/usr/bin/env bash
# usage: tb/netlist/run.sh [BINS]
# synthesizes both images and runs the top-level smoke scenario on each netlist,
# the two images side by side on three build jobs
set -uo pipefail
cd "$(dirname "$0")/../.."

bins=${1:-52}
case "$bins" in 48|52) ;; *) echo "netlist: FAIL BINS must be 48 or 52" >&2; exit 1 ;; esac
mkdir -p build/tb
start=$(date +%s)

run_image() {
  local nh=$1 jobs=$2 out=build/syn/img$(($1 * 8))-$bins
  TMPDIR=/tmp syn/synth.sh "$out" "$nh" "$bins" || { echo "netlist: FAIL synthesis NH=$nh"; return 1; }
  [ -s "$out/adp_top.v" ] || { echo "netlist: FAIL no netlist in $out"; return 1; }
  NETLIST=$out/adp_top.v TB_BUILD_JOBS=$jobs tb/run.sh netlist smoke "$nh" "$bins"
}

run_image 4 1 >build/tb/netlist-4-$bins.log 2>&1 &
small=$!
run_image 8 2 >build/tb/netlist-8-$bins.log 2>&1 &
large=$!

misses=0
wait $small || misses=$((misses + 1))
wait $large || misses=$((misses + 1))
cat build/tb/netlist-4-$bins.log build/tb/netlist-8-$bins.log
echo "netlist: $(($(date +%s) - start)) s"
[ $misses -eq 0 ] || { echo "netlist: FAIL $misses of 2 images" >&2; exit 1; }
echo "netlist: PASS both images"
