#!/usr/bin/env bash
# usage: syn/pnr_all.sh SYNDIR "IMAGES" BINS "SEEDS"
# places and routes every image with every seed side by side, then summarizes
set -uo pipefail
dir=$1 images=$2 bins=$3 seeds=$4
status=0

for image in $images; do
  case $image in img32) nh=4 ;; img64) nh=8 ;; *) echo "unknown image $image" >&2; exit 1 ;; esac
  syn/synth.sh "$dir/$image-$bins" "$nh" "$bins" || exit 1
done

for image in $images; do
  for seed in $seeds; do
    syn/pnr.sh "$dir/$image-$bins" "$seed" &
  done
done
wait

python3 syn/pnr_summary.py "$dir" "$bins" $images -- $seeds || status=1
exit $status
