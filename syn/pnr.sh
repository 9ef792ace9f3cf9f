#!/usr/bin/env bash
# usage: syn/pnr.sh OUTDIR SEED [--pack-only]
# OUTDIR holds adp_top.json from syn/synth.sh
set -euo pipefail
out=$1 seed=$2 mode=${3:-route}
device=(--85k --package CABGA554 --speed 8 --lpf syn/adp.lpf --json "$out/adp_top.json")

if [ "$mode" = --pack-only ]; then
  nextpnr-ecp5 "${device[@]}" --pack-only --log "$out/pack.log" -q
  grep -A12 "Device utilisation" "$out/pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL"
  exit 0
fi

# a missed clock still writes the routed netlist and SDF, so hold is checked before the run fails
export FLOORPLAN_REPORT="$out/floorplan-$seed.json"
status=0
rm -f "$out/adp_top-$seed.sdf" "$out/routed-$seed.json" "$out/floorplan-$seed.json" "$out/adp_top-$seed.config" \
  "$out/adp_top-$seed.bit"

# seconds from the start of nextpnr, placement and routing stamped by syn/pnr_stamp.py
export PNR_TIME_FILE="$out/time-$seed.txt"
: > "$PNR_TIME_FILE"
export PNR_START=$(date +%s.%N)

# a seed that stalls in the placer's legalisation or the router is stopped and counts as not routed
limit=${PNR_TIME_LIMIT:-4500}
timeout "$limit" nextpnr-ecp5 "${device[@]}" --placer static --seed "$seed" \
  --pre-place syn/pnr_stamp.py --pre-place syn/floorplan.py --pre-route syn/pnr_stamp.py \
  --post-route syn/floorplan_check.py \
  --report "$out/report-$seed.json" --placed-svg "$out/placed-$seed.svg" \
  --textcfg "$out/adp_top-$seed.config" --log "$out/pnr-$seed.log" -q \
  --sdf "$out/adp_top-$seed.sdf" --write "$out/routed-$seed.json" || status=$?
awk -v start="$PNR_START" -v end="$(date +%s.%N)" -v status="$status" \
  'BEGIN { printf "wall %.1f\nstatus %d\n", end - start, status }' >> "$PNR_TIME_FILE"
[ "$status" -ne 124 ] || echo "pnr: $out seed $seed stopped after $limit s" | tee -a "$out/pnr-$seed.log"

# bitstream
if [ -s "$out/adp_top-$seed.config" ]; then
  ecppack --compress "$out/adp_top-$seed.config" "$out/adp_top-$seed.bit" || status=1
fi

# nextpnr-ecp5 reports no hold, so the routed delays go through OpenSTA
syn/sta/hold.sh "$out/routed-$seed.json" "$out/adp_top-$seed.sdf" "$out/hold-$seed" > "$out/hold-$seed.log"
exit $status
