#!/usr/bin/env bash
# usage: syn/synth.sh OUTDIR NH BINS
# skipped when the sources and parameters hash to the last run's inputs
set -euo pipefail
out=$1 nh=$2 bins=$3
mkdir -p "$out"
files=$(syn/files.sh | tr '\n' ' ')
# the ecp5 primitives are black boxes from the tool's own library
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

stamp=$( (echo "$nh $bins"; cat $files syn/synth.sh; yosys -V) | sha256sum | cut -c1-16)
if [ -f "$out/adp_top.json" ] && [ -f "$out/adp_top.v" ] && [ "$(cat "$out/inputs.sha" 2>/dev/null)" = "$stamp" ]; then
  echo "synth: $out is up to date"
else
  rm -f "$out/inputs.sha"
  # the shell units stay separate modules, so every placed cell of theirs is named after its instance
  yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy -G NH=$nh -G BINS=$bins $files -v $cells --top adp_top; \
    setattr -mod -set keep_hierarchy 1 adp_link_rx\$* adp_link_tx\$* adp_clocks\$* adp_bus\$*; \
    synth_ecp5 -top adp_top -nowidelut -json $out/adp_top.json; \
    write_verilog -noattr $out/adp_top.v; tee -q -o $out/stat.txt stat"
  echo "$stamp" > "$out/inputs.sha"
fi
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|CCU2C)$" "$out/stat.txt" | tail -n 6
