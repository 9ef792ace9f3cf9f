#!/usr/bin/env bash
# usage: syn/ooc.sh OUTDIR TOP FREQ_MHZ SEED "PARAMS" FILE...
# PARAMS is a space-separated list such as "NH=8 BINS=48"
set -euo pipefail
out=$1 top=$2 freq=$3 seed=$4 params=$5
shift 5
mkdir -p "$out"

generics=""
for p in $params; do generics="$generics -G $p"; done

cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -q -l "$out/synth.log" -p "read_slang $generics $* -v $cells --top $top; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --json "$out/$top.json" --freq "$freq" --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log" -q

grep -E "Max frequency for clock" "$out/pnr.log" || { echo "ooc: no clock frequency in $out/pnr.log" >&2; exit 1; }
