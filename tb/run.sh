#!/usr/bin/env bash
# usage: tb/run.sh unit <unit> NH BINS
#        tb/run.sh top "<scenario> [<scenario> ...]" NH BINS
#        tb/run.sh netlist "<scenario> [<scenario> ...]" NH BINS
# the scenarios of one top-level call share one build
# extra plusargs for the simulation can be passed in TB_PLUSARGS, extra Verilator options in
# VERILATOR_FLAGS, another build folder in TB_WORK, and TB_JOBS runs scenarios side by side;
# TB_DEFINES replaces the defines that the scenarios ask for
# TB_TIME_LIMIT sets the wall-clock limit of a top-level run in seconds, and
# TB_PARALLEL=1 runs every scenario of one call at the same time after the build
# TB_BUILD_JOBS sets the build jobs (2), TB_OPTIMIZE the C++ optimization (-O2, -O0 for a
# netlist), and NETLIST the netlist file (build/syn/img<8 NH>-<BINS>/adp_top.v)
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "tb: FAIL $*" >&2; exit 1; }

[ $# -eq 4 ] || fail "usage: tb/run.sh unit|top NAME NH BINS"
kind=$1 name=$2 nh=$3 bins=$4
case "$nh" in 4|8) ;; *) fail "NH must be 4 or 8" ;; esac
case "$bins" in 48|52) ;; *) fail "BINS must be 48 or 52" ;; esac
command -v verilator >/dev/null || fail "verilator not found"

# the realignment scenarios are built without the others, because one binary with every scenario
# took g++ over an hour at -O2, so a call with both kinds runs each kind in a build of its own;
# the two run side by side, and the realignment output follows the others' output whole
if [ "$kind" != unit ] && [ -z "${TB_DEFINES+set}" ]; then
  realign="" others=""
  for scenario in $name; do
    case "$scenario" in realign_*) realign="$realign $scenario" ;; *) others="$others $scenario" ;; esac
  done
  if [ -n "$realign" ] && [ -n "$others" ]; then
    status=0
    realign_log=$(mktemp) || fail "no temporary file for the realignment output"
    "$0" "$kind" "${realign# }" "$nh" "$bins" > "$realign_log" 2>&1 &
    realign_pid=$!
    "$0" "$kind" "${others# }" "$nh" "$bins" || status=1
    wait $realign_pid || status=1
    cat "$realign_log"
    rm -f "$realign_log"
    exit $status
  fi
fi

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
  unit/health)
    top=adp_tb_health time_limit=600
    files="$(packages rtl/*_pkg.sv rtl/shell/*_pkg.sv rtl/core/*_pkg.sv) rtl/core/adp_link_health.sv tb/common/adp_tb_case_pkg.sv tb/unit/health/adp_tb_health.sv"
    ;;
  unit/bus)
    top=adp_tb_bus time_limit=600
    files="$(packages rtl/*_pkg.sv rtl/bus/*_pkg.sv) rtl/bus/adp_bus.sv tb/common/adp_tb_case_pkg.sv tb/common/adp_tb_host.sv tb/unit/bus/adp_tb_bus.sv"
    ;;
  top/*)
    top=adp_tb_top time_limit=${TB_TIME_LIMIT:-3600}
    [ -x syn/files.sh ] || fail "syn/files.sh missing"
    [ -n "$(ls sim/ecp5/*.v 2>/dev/null)" ] || fail "no simulation models in sim/ecp5"
    files="$(syn/files.sh) $(ls sim/ecp5/*.v) tb/common/adp_tb_case_pkg.sv tb/common/adp_tb_host.sv $(ls tb/top/*.sv | grep -v adp_tb_top.sv) tb/top/adp_tb_top.sv"
    ;;
  netlist/*)
    top=adp_tb_top time_limit=1800
    command -v yosys-config >/dev/null || fail "yosys-config not found"
    [ -n "$(ls sim/ecp5/*.v 2>/dev/null)" ] || fail "no simulation models in sim/ecp5"
    cells=$(yosys-config --datdir)
    netlist=${NETLIST:-build/syn/img$((nh * 8))-$bins/adp_top.v}
    files="$netlist $cells/ecp5/common_sim.vh $cells/ecp5/ccu2c_sim.vh $(ls sim/ecp5/*.v) $cells/simcells.v \
      tb/common/adp_tb_case_pkg.sv tb/common/adp_tb_host.sv $(ls tb/top/*.sv | grep -v adp_tb_top.sv) tb/top/adp_tb_top.sv"
    ;;
  *) fail "unknown bench $kind/$name" ;;
esac

for f in $files; do [ -f "$f" ] || fail "missing source $f"; done

# the bench checks that its binary was built from these sources, and a unit bench's label also
# covers the modules that Verilator finds in the library folders
label_files=$files
[ "$kind" = unit ] && label_files="$files $(ls rtl/*/*.sv sim/ecp5/*.v)"
sources=$(cat $label_files | sha256sum | cut -c1-12)

cases=tests/cases/nh${nh}_bins${bins}
[ -d "$cases" ] || fail "no case folder $cases"
case_list=$(cd "$cases" && ls -d */ 2>/dev/null | tr -d / | paste -sd, -)
[ -n "$case_list" ] || fail "no cases in $cases"

case "$kind" in
  top|netlist) work=build/tb/$kind-$nh-$bins ;;
  *) work=build/tb/$kind-$name-$nh-$bins ;;
esac
work=${TB_WORK:-$work}
jobs=${TB_JOBS:-1}
[ "${TB_PARALLEL:-0}" = 1 ] && jobs=$(echo $name | wc -w)
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "TB_JOBS must be a positive number"

# the crossing scenario runs on the synchronizer model, built in its own folder
defines=""
case " $name " in *" stop_shift_crossing "*) defines=ADP_SYNC_JITTER ;; esac
case " $name " in *" realign_"*) defines="$defines ADP_TB_REALIGN" ;; esac
defines=${TB_DEFINES-$defines}
define_flags=""
for d in $defines; do define_flags="$define_flags +define+$d"; work=$work-$d; done

# a netlist compiles at -O0 in a fifth of the time and runs about three times
# slower. Another level than the usual one builds in its own folder.
optimize=-O2
[ "$kind" = netlist ] && optimize=-O0
# the realignment bench takes g++ more than twenty minutes at -O1 or -O2 and under three at -O0,
# where its short scenarios run in one to six minutes
case " $defines " in *" ADP_TB_REALIGN "*) optimize=-O0 ;; esac
if [ -n "${TB_OPTIMIZE:-}" ] && [ "$TB_OPTIMIZE" != "$optimize" ]; then
  case "$TB_OPTIMIZE" in -O0|-O1|-O2|-O3|-Og|-Os) ;; *) fail "TB_OPTIMIZE must be -O0, -O1, -O2, -O3, -Og or -Os" ;; esac
  optimize=$TB_OPTIMIZE
  work=$work$optimize
fi
mkdir -p "$work"

# runs of one bench and size share a folder, so they take turns
exec 9>"$work/lock"
flock 9 || fail "cannot lock $work"
library=""
for d in rtl/*/ sim/ecp5/; do [ -d "$d" ] && library="$library -y $d"; done

# a netlist is built from its own file and the cell models alone, so no RTL
# module can stand in for a missing cell. Its warnings come from the yosys
# cell library (unconnected pins, specify blocks, widths) and from vectors
# whose bits feed each other through LUTs.
if [ "$kind" = netlist ]; then
  library="-DNETLIST -DNO_INCLUDES -Wno-PINMISSING -Wno-SPECIFYIGN -Wno-WIDTHEXPAND -Wno-UNOPTFLAT"
fi

# bench-only warnings, the design itself must build with none
echo "tb: building $work from sources $sources"
verilator --binary --timing --timescale-override 1ps/1ps -j "${TB_BUILD_JOBS:-2}" -O3 -CFLAGS $optimize --x-assign unique --x-initial unique \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-INITIALDLY \
  --top-module "$top" -GNH="$nh" -GBINS="$bins" +libext+.sv+.v $library $define_flags +define+TB_SOURCES=\"$sources\" \
  ${VERILATOR_FLAGS:-} --Mdir "$work/obj" -o sim $files >"$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; fail "build of $top"; }

run_one() {
  local name=$1 log=$work/sim-$1.log status summary passed failed plusargs=""
  [ "$name" = stop_shift_crossing ] && plusargs="+sync_jitter=50 +sync_seed=1"
  echo "tb: running $kind $name NH=$nh BINS=$bins"

  # a build without coverage writes no file, so a stale one must not outlive its run
  rm -f "$work/coverage-$name.dat"
  timeout "$time_limit" "$work/obj/sim" +cases="$cases" +case_list="$case_list" +scenario="$name" +sources="$sources" +verilator+seed+1 +verilator+rand+reset+2 \
    +verilator+coverage+file+"$work/coverage-$name.dat" ${TB_PLUSARGS:-} $plusargs >"$log" 2>&1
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
if [ "$jobs" -eq 1 ]; then
  for scenario in $name; do run_one "$scenario" || misses=$((misses + 1)); done
else
  for scenario in $name; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    rm -f "$work/rc-$scenario"
    ( run_one "$scenario"; echo $? >"$work/rc-$scenario" ) >"$work/out-$scenario" 2>&1 &
  done
  wait
  for scenario in $name; do
    cat "$work/out-$scenario"
    [ "$(cat "$work/rc-$scenario" 2>/dev/null)" = 0 ] || misses=$((misses + 1))
  done
fi
[ $misses -eq 0 ] || fail "$misses of $(echo $name | wc -w) runs failed"
