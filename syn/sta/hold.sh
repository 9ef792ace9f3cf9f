#!/usr/bin/env bash
# usage: syn/sta/hold.sh ROUTED_JSON SDF OUTDIR
# writes OUTDIR/summary.json and fails unless every clock meets hold, and the link reports for links.py
set -euo pipefail
routed=$1 sdf=$2 out=$3
rm -rf -- "$out"

# a seed stopped at the time limit or failed in nextpnr leaves no routed netlist or SDF
[ -f "$routed" ] && [ -s "$routed" ] || { echo "hold: FAIL, no routed netlist $routed" >&2; exit 1; }
[ -f "$sdf" ] && [ -s "$sdf" ] || { echo "hold: FAIL, no SDF $sdf" >&2; exit 1; }
mkdir -p "$out"

python3 syn/sta/prepare.py "$routed" "$sdf" "$out"
STA_DIR=$out sta -no_init -exit syn/sta/hold.tcl > "$out/sta.log" 2>&1 || { tail -n 20 "$out/sta.log" >&2; exit 1; }
STA_DIR=$out sta -no_init -exit syn/sta/links.tcl > "$out/links.log" 2>&1 || { tail -n 20 "$out/links.log" >&2; exit 1; }
python3 syn/sta/summary.py "$out" "$out/summary.json"
