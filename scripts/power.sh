#!/bin/bash
# Idle against workload power of the cluster's standard cells (make check-power)
set -euo pipefail
out=${CHECK_ROOT:-build}/checks/power
bench=$out/obj/vrd_power_tb
mkdir -p $out

# Bench with the wrapper that writes SAIF, of the revision that the netlists were built from
verilator --binary --timing --trace-saif -j $CHECK_THREADS -Wno-fatal --top-module vrd_power_tb \
  --Mdir $out/obj -o vrd_power_tb ${BENCH_DEFINES:-} $BENCH_FILES scripts/vrd_power_tb.sv > $out/build.log 2>&1

# Each run's window, then its activity from time 0 to the window's start and end
for run in idle workload; do
  $bench +verilator+seed+1 +test=$run +period_ns=1.111 > $out/$run.log 2>&1 || true
  if ! grep -qx "BENCH PASS" $out/$run.log; then
    echo "power: the $run run does not pass ($out/$run.log)"
    exit 1
  fi
  start=$(sed -n "s/^FIGURE ${run}_start_ns //p" $out/$run.log)
  end=$(sed -n "s/^FIGURE ${run}_end_ns //p" $out/$run.log)
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "power: no window in $out/$run.log"
    exit 1
  fi
  $bench +verilator+seed+1 +test=$run +period_ns=1.111 +stop_ns=$start +saif=$out/${run}_start.saif > /dev/null 2>&1
  $bench +verilator+seed+1 +test=$run +period_ns=1.111 +stop_ns=$end +saif=$out/${run}_end.saif > /dev/null 2>&1
  python3 scripts/power_activity.py --start $out/${run}_start.saif --end $out/${run}_end.saif \
    --window-ns $((end - start)) $(for netlist in $POWER_NETLISTS; do echo --netlist $netlist; done) \
    --out $out/$run.tcl > $out/${run}_activity.txt
done

POWER_OUT=$out sta -no_init -no_splash -exit -threads $CHECK_THREADS scripts/power.tcl > $out/sta.log 2>&1
python3 scripts/power_result.py --out ${CHECK_ROOT:-build}/checks/power.txt --corner $POWER_CORNER \
  --activity $out/idle_activity.txt $out/workload_activity.txt \
  --report $out/idle.json $out/workload.json
