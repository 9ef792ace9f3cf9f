#!/usr/bin/env bash
# usage: tests/formal/afifo/plant.sh BUILD_FOLDER
# runs the bmc task on planted copies of adp_afifo and fails unless each copy fails it
set -uo pipefail

fail() { echo "plant: FAIL $*" >&2; exit 1; }

[ $# -eq 1 ] || fail "usage: plant.sh BUILD_FOLDER"
command -v sby >/dev/null || fail "sby not found"
mkdir -p "$1" || fail "cannot make $1"
out=$(cd "$1" && pwd)

cd "$(dirname "$0")"
here=$(pwd)
root=$(cd ../../.. && pwd)

# handshake before the busy level and the pointer clear guard
# the request is the level that the reset sets and the other side flushes on, so the harness
# takes it for busy
make_before() {
  git -C "$root" show b4238cc:rtl/shell/adp_afifo.sv > "$2" || return 1
  grep -q '^endmodule' "$2" || return 1
  sed -i 's/^endmodule/  logic wr_busy, rd_busy;\n  assign wr_busy = wr_request;\n  assign rd_busy = rd_request;\n\nendmodule/' "$2"
}

# the other side's busy no longer raises a flag
make_no_busy() {
  sed -e 's/wr_busy | rd_busy_at_wr | wr_acknowledge/wr_busy | wr_acknowledge/' \
      -e 's/rd_busy | wr_busy_at_rd | rd_acknowledge/rd_busy | rd_acknowledge/' "$1" > "$2"
  [ "$(diff "$1" "$2" | grep -c '^>')" -eq 2 ]
}

caught=0
for plant in before no_busy; do
  folder=$out/$plant
  rm -rf "$folder"
  mkdir -p "$folder"
  "make_$plant" "$root/rtl/shell/adp_afifo.sv" "$folder/adp_afifo.sv" || fail "$plant: copy not made"

  sed -e "s|^\.\./\.\./\.\./rtl/shell/adp_afifo\.sv$|$folder/adp_afifo.sv|" \
      -e "s|^\.\./\.\./\.\./|$root/|" \
      -e "s|^afifo_flush_harness\.sv$|$here/afifo_flush_harness.sv|" \
      afifo_flush.sby > "$folder/plant.sby"
  grep -q "^$folder/adp_afifo.sv$" "$folder/plant.sby" || fail "$plant: file list not rewritten"

  start=$SECONDS
  (cd "$folder" && sby -f --prefix "$folder/run" plant.sby bmc) > "$folder/sby.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  assertion=$(grep -m1 'failed assertion' "$folder/sby.log" | sed 's/.*summary: *//')
  if [ $status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$folder/sby.log" && [ -n "$assertion" ]; then
    echo "plant: $plant caught in ${seconds} s, $assertion"
    caught=$((caught + 1))
  else
    echo "plant: $plant not caught (sby status $status after ${seconds} s), see $folder/sby.log" >&2
  fi
done

[ $caught -eq 2 ] || fail "$caught of 2 planted faults caught"
echo "plant: 2 of 2 planted faults caught"
