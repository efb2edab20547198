#!/bin/bash
# Clock gates in front of every register of the synthesised netlists
set -euo pipefail
root=${CHECK_ROOT:-build}
out=$root/checks/clock_depth
mkdir -p $out

# CLOCK_DEPTH_NETLISTS can name others, in the order quad, engine, cluster
netlists=(${CLOCK_DEPTH_NETLISTS:-$root/vrd_quad/1_synth.v $root/vrd_engine/1_synth.v $root/vrd_cluster/1_synth.v})
tops=(vrd_quad vrd_engine vrd_cluster)
roots=(u_root_gate.u_icg u_root_gate.u_icg u_region_gate.u_icg)
if [ ${#netlists[@]} -ne 3 ]; then
  echo "clock_depth: expected three netlists, got ${#netlists[@]}"
  exit 1
fi

read_libs=""
for lib in $CLOCK_DEPTH_LIBS; do
  read_libs="$read_libs read_liberty -lib $lib;"
done

levels=()
for index in 0 1 2; do
  netlist=${netlists[$index]}
  top=${tops[$index]}
  if [ ! -f $netlist ]; then
    echo "clock_depth: no $netlist"
    exit 1
  fi
  yosys -q -l $out/$top.log -p "$read_libs read_verilog $netlist; write_json $out/$top.json" > /dev/null
  levels+=(--level $out/$top.json $top ${roots[$index]})
done

status=0
python3 scripts/clock_depth.py "${levels[@]}" --out $root/checks/clock_depth.txt > $out/result.log || status=$?
tail -n 1 $root/checks/clock_depth.txt
exit $status
