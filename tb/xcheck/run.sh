#!/usr/bin/env bash
# usage: [BINS=48|52] tb/xcheck/run.sh [NH ...]
# four-state run of the whole top in icarus, both images by default, at 52 bins unless BINS is set
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

fail() { echo "xcheck: FAIL $*" >&2; exit 1; }

images=${*:-4 8}
bins=${BINS:-52}
case "$bins" in 48|52) ;; *) fail "BINS must be 48 or 52" ;; esac
report_case=single
labels="board_held board_reset engine_held engine_reset ingress_held ingress_reset core_held core_reset bus_held bus_reset"

for tool in iverilog vvp iverilog-vpi python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for nh in $images; do
  case "$nh" in 4|8) ;; *) fail "NH must be 4 or 8" ;; esac
  [ -f tests/cases/nh${nh}_bins${bins}/$report_case/report.hex ] || fail "no $report_case case for NH=$nh BINS=$bins"
done
[ -x syn/files.sh ] || fail "syn/files.sh missing"
[ -n "$(ls sim/ecp5/*.v 2>/dev/null)" ] || fail "no simulation models in sim/ecp5"

work=build/xcheck-$bins
mkdir -p "$work"
files="tb/xcheck/adp_tb_xcheck.sv $(syn/files.sh) $(ls sim/ecp5/*.v) tb/common/adp_tb_host.sv"
for f in $files; do [ -f "$f" ] || fail "missing source $f"; done

# iverilog-vpi writes next to where it is started
(cd "$work" && iverilog-vpi --name=adp_snapshot "$root/tb/xcheck/adp_snapshot.c" >vpi.log 2>&1) \
  || { cat "$work/vpi.log"; fail "build of the snapshot module"; }

run_image() {
  local nh=$1 log=$work/nh$1.log snapshot=$work/nh$1.snap
  rm -f "$snapshot" "$work/nh$nh.vvp"
  iverilog -g2012 -s adp_tb_xcheck -P adp_tb_xcheck.NH=$nh -P adp_tb_xcheck.BINS=$bins \
    -o "$work/nh$nh.vvp" $files >"$work/nh$nh.build.log" 2>&1 \
    || { cat "$work/nh$nh.build.log"; echo "xcheck: FAIL build NH=$nh"; return 1; }
  timeout 600 vvp -n -M "$work" -m adp_snapshot "$work/nh$nh.vvp" \
    +report="$root/tests/cases/nh${nh}_bins${bins}/$report_case/report.hex" +snapshot="$snapshot" >"$log" 2>&1
  local status=$? result=0
  grep -E "^(tb:|ERROR)" "$log" | head -40
  if [ $status -eq 124 ]; then
    echo "xcheck: FAIL NH=$nh timed out"; result=1
  elif [ $status -ne 0 ]; then
    echo "xcheck: FAIL NH=$nh exited with status $status"; result=1
  elif grep -q "^ERROR" "$log"; then
    echo "xcheck: FAIL NH=$nh bench errors"; result=1
  elif ! grep -qx "tb: run complete" "$log"; then
    echo "xcheck: FAIL NH=$nh did not complete"; result=1
  fi

  # the snapshots taken so far are checked in any case
  if [ -f "$snapshot" ]; then
    python3 tb/xcheck/check.py "$snapshot" tb/xcheck/signals.txt $labels || result=1
  else
    echo "xcheck: FAIL NH=$nh wrote no snapshot"; result=1
  fi
  return $result
}

# the images run side by side, one core each
start=$(date +%s)
pids=""
for nh in $images; do
  run_image $nh >"$work/nh$nh.result" 2>&1 &
  pids="$pids $!"
done
misses=0
set -- $images
for pid in $pids; do
  wait $pid || misses=$((misses + 1))
  echo "xcheck: NH=$1 BINS=$bins"
  cat "$work/nh$1.result"
  shift
done
echo "xcheck: $(( $(date +%s) - start )) s"
[ $misses -eq 0 ] || fail "$misses of $(echo $images | wc -w) images"
echo "xcheck: PASS BINS=$bins"
