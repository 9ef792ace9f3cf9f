#!/usr/bin/env bash
# usage: syn/pnr_all.sh SYNDIR "IMAGES" BINS "SEEDS"
# places and routes every image with every seed side by side, then summarizes the clocks and crossings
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

commit=$(git describe --always --dirty)
for image in $images; do
  for seed in $seeds; do
    python3 syn/check_crossings.py "$dir/$image-$bins/routed-$seed.json" "$dir/$image-$bins/adp_top-$seed.sdf" \
      --commit "$commit" > "$dir/$image-$bins/crossings-$seed.md" || status=1
    tail -n 1 "$dir/$image-$bins/crossings-$seed.md"
  done
done
# the shell's link timing of every run side by side
links=()
for image in $images; do
  for seed in $seeds; do
    links+=("$image-$seed=$dir/$image-$bins/hold-$seed")
  done
done
python3 syn/sta/links.py "${links[@]}" > "$dir/links-$bins.md" || status=1
grep -A6 "^| Worst setup path" "$dir/links-$bins.md" | cut -c1-160

# both widths side by side, once every run of both widths has its hold results
case $bins in 48 | 52) widths="48 52" ;; *) widths= ;; esac
complete=${widths:+yes}
for width in $widths; do
  for image in $images; do
    for seed in $seeds; do
      [ -s "$dir/$image-$width/hold-$seed/boundary_hold.json" ] || complete=
    done
  done
done
if [ -n "$complete" ]; then
  python3 syn/sta/links.py --widths "$dir" "$images" "$seeds" $widths > "$dir/links-widths.md" || status=1
  tail -n 1 "$dir/links-widths.md"
fi

exit $status
