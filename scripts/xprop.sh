#!/bin/bash
# Four-state run of the synthesised cluster from reset in Icarus
set -euo pipefail
root=${CHECK_ROOT:-build}
out=$root/checks/xprop
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out

# Icarus 13 does not take the engine's RTL (loop variables in what it
# wants as constant indices, an assignment without a cast, then an internal
# assertion), so the synthesised netlists of the three levels are simulated.
# XPROP_NETLISTS can name others, partitions first.
netlists=${XPROP_NETLISTS:-$root/vrd_quad/1_synth.v $root/vrd_engine/1_synth.v $root/vrd_cluster/1_synth.v}
for netlist in $netlists; do
  if [ ! -f $netlist ]; then
    echo "xprop: no $netlist"
    exit 1
  fi
done
python3 scripts/sim_netlist.py --out $out/cluster.v $netlists
iverilog -g2012 -o $out/sim -s xprop_tb scripts/xprop_tb.v $out/cluster.v scripts/sram_models.v \
  $kit/asap7sc7p5t_*.v $kit/empty.v > $out/compile.log 2>&1
vvp -n $out/sim > $out/run.log 2>&1

grep -E "^(NOTE|UNKNOWN|XPROP)" $out/run.log > $root/checks/xprop.txt || true
result=$(grep -E "^XPROP (PASS|FAIL)" $out/run.log || echo "XPROP FAIL no result in $out/run.log")
echo "xprop: synthesised netlists, ${result#XPROP }" >> $root/checks/xprop.txt
tail -n 1 $root/checks/xprop.txt
case "$result" in
  "XPROP PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
