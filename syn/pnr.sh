#!/usr/bin/env bash
# usage: syn/pnr.sh OUTDIR SEED [--pack-only]
# OUTDIR holds adp_top.json from syn/synth.sh
set -euo pipefail
out=$1 seed=$2
shift 2

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf syn/adp.lpf \
  --json "$out/adp_top.json" --placer static --seed "$seed" \
  --report "$out/report-$seed.json" --placed-svg "$out/placed-$seed.svg" \
  --textcfg "$out/adp_top-$seed.config" --log "$out/pnr-$seed.log" -q "$@"
