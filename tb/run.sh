#!/usr/bin/env bash
# usage: tb/run.sh unit <unit> NH BINS
#        tb/run.sh top "<scenario> [<scenario> ...]" NH BINS
# the scenarios of one top-level call share one build
# extra plusargs for the simulation can be passed in TB_PLUSARGS
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "tb: FAIL $*" >&2; exit 1; }

[ $# -eq 4 ] || fail "usage: tb/run.sh unit|top NAME NH BINS"
kind=$1 name=$2 nh=$3 bins=$4
case "$nh" in 4|8) ;; *) fail "NH must be 4 or 8" ;; esac
case "$bins" in 48|52) ;; *) fail "BINS must be 48 or 52" ;; esac
command -v verilator >/dev/null || fail "verilator not found"

packages() { ls rtl/adp_tables_pkg.sv "$@" 2>/dev/null | grep '_pkg\.sv$' | awk '!seen[$0]++'; }
sources() { ls "$@" 2>/dev/null | grep -v '_pkg\.sv$'; }

case "$kind/$name" in
  unit/engine)
    top=adp_tb_engine time_limit=1800
    files="$(packages rtl/*_pkg.sv rtl/engine/*_pkg.sv) $(sources rtl/engine/*.sv) tb/common/adp_tb_case_pkg.sv tb/unit/engine/adp_tb_engine.sv"
    [ -n "$(sources rtl/engine/*.sv)" ] || fail "no sources in rtl/engine"
    ;;
  unit/transforms)
    top=adp_tb_transforms time_limit=1800
    files="$(packages rtl/*_pkg.sv rtl/transform/*_pkg.sv) $(sources rtl/transform/*.sv) tb/common/adp_tb_case_pkg.sv tb/unit/transforms/adp_tb_transforms.sv"
    [ -n "$(sources rtl/transform/*.sv)" ] || fail "no sources in rtl/transform"
    ;;
  unit/result)
    top=adp_tb_result time_limit=600
    files="$(packages rtl/*_pkg.sv rtl/core/*_pkg.sv) rtl/core/adp_result.sv tb/common/adp_tb_case_pkg.sv tb/unit/result/adp_tb_result.sv"
    ;;
  unit/link)
    top=adp_tb_link time_limit=600
    [ -n "$(ls sim/ecp5/*.v 2>/dev/null)" ] || fail "no simulation models in sim/ecp5"
    files="$(packages rtl/*_pkg.sv rtl/shell/*_pkg.sv) rtl/shell/adp_link_rx.sv rtl/shell/adp_link_tx.sv tb/common/adp_tb_case_pkg.sv tb/unit/link/adp_tb_link.sv"
    ;;
  unit/order)
    top=adp_tb_order time_limit=600
    files="$(packages rtl/*_pkg.sv rtl/core/*_pkg.sv) rtl/core/adp_order.sv tb/common/adp_tb_case_pkg.sv tb/unit/order/adp_tb_order.sv"
    ;;
  unit/afifo)
    top=adp_tb_afifo time_limit=600
    files="$(packages rtl/*_pkg.sv) tb/unit/afifo/adp_sync_late.sv rtl/shell/adp_afifo.sv tb/common/adp_tb_case_pkg.sv tb/unit/afifo/adp_tb_afifo.sv"
    ;;
  unit/bus)
    top=adp_tb_bus time_limit=600
    files="$(packages rtl/*_pkg.sv rtl/bus/*_pkg.sv) rtl/bus/adp_bus.sv tb/common/adp_tb_case_pkg.sv tb/unit/bus/adp_tb_bus.sv"
    ;;
  top/*)
    top=adp_tb_top time_limit=3600
    [ -x syn/files.sh ] || fail "syn/files.sh missing"
    [ -n "$(ls sim/ecp5/*.v 2>/dev/null)" ] || fail "no simulation models in sim/ecp5"
    files="$(syn/files.sh) $(ls sim/ecp5/*.v) tb/common/adp_tb_case_pkg.sv $(ls tb/top/*.sv | grep -v adp_tb_top.sv) tb/top/adp_tb_top.sv"
    ;;
  *) fail "unknown bench $kind/$name" ;;
esac

for f in $files; do [ -f "$f" ] || fail "missing source $f"; done

cases=tests/cases/nh${nh}_bins${bins}
[ -d "$cases" ] || fail "no case folder $cases"
case_list=$(cd "$cases" && ls -d */ 2>/dev/null | tr -d / | paste -sd, -)
[ -n "$case_list" ] || fail "no cases in $cases"

if [ "$kind" = top ]; then work=build/tb/top-$nh-$bins; else work=build/tb/$kind-$name-$nh-$bins; fi
mkdir -p "$work"

# runs of one bench and size share a folder, so they take turns
exec 9>"$work/lock"
flock 9 || fail "cannot lock $work"
library=""
for d in rtl/*/ sim/ecp5/; do [ -d "$d" ] && library="$library -y $d"; done

# bench-only warnings, the design itself must build with none
echo "tb: building $work"
verilator --binary --timing --timescale-override 1ps/1ps -j 2 -O3 -CFLAGS -O2 --x-assign unique --x-initial unique \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-INITIALDLY \
  --top-module "$top" -GNH="$nh" -GBINS="$bins" +libext+.sv+.v $library \
  --Mdir "$work/obj" -o sim $files >"$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; fail "build of $top"; }

run_one() {
  local name=$1 log=$work/sim-$1.log status summary passed failed
  echo "tb: running $kind $name NH=$nh BINS=$bins"
  timeout "$time_limit" "$work/obj/sim" +cases="$cases" +case_list="$case_list" +scenario="$name" +verilator+seed+1 +verilator+rand+reset+2 \
    ${TB_PLUSARGS:-} >"$log" 2>&1
  status=$?
  grep -E '^(tb|ERROR|FAIL|PASS|%)|passed, [0-9]+ failed' "$log" | tail -60
  [ $status -eq 124 ] && { echo "tb: FAIL $kind $name timed out after $time_limit s" >&2; return 1; }
  [ $status -eq 0 ] || { echo "tb: FAIL $kind $name exited with status $status" >&2; return 1; }

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$summary" ] || { echo "tb: FAIL $kind $name printed no summary" >&2; return 1; }
  passed=${summary%% passed*}
  failed=${summary#*, }; failed=${failed%% failed}
  [ "$passed" -gt 0 ] || { echo "tb: FAIL $kind $name compared nothing" >&2; return 1; }
  [ "$failed" -eq 0 ] || { echo "tb: FAIL $kind $name: $summary" >&2; return 1; }
  grep -qx "PASS" "$log" || { echo "tb: FAIL $kind $name printed no PASS line" >&2; return 1; }
  echo "tb: PASS $kind $name NH=$nh BINS=$bins ($summary)"
}

misses=0
for scenario in $name; do run_one "$scenario" || misses=$((misses + 1)); done
[ $misses -eq 0 ] || fail "$misses of $(echo $name | wc -w) runs failed"
