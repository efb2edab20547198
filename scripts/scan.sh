#!/bin/bash
# Scan shift through the twelve chains of the stitched cluster in Icarus
set -euo pipefail
root=${CHECK_ROOT:-build}
out=$root/checks/scan
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out

for level in quad engine cluster; do
  LEVEL=$level openroad -no_init -no_splash -exit -threads $CHECK_THREADS scripts/scan_netlist.tcl \
    > $out/netlist_$level.log 2>&1 || { echo "scan: no netlist of $level ($out/netlist_$level.log)"; exit 1; }
done
python3 scripts/sim_netlist.py --out $out/cluster.v $out/vrd_quad.v $out/vrd_engine.v $out/vrd_cluster.v

# Flop outputs 50 ps after the clock in a run-time copy of the cell models.
# With zero delay, a flop whose clock passes more buffers or a clock gate
# samples a delta cycle after its neighbour in the chain has switched, and
# the bit runs through two stages in one edge.
mkdir -p $out/models
for model in $kit/asap7sc7p5t_*.v; do
  sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/' \
      -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' $model > $out/models/$(basename $model)
done
grep -q 'buf #0.05 (QN' $out/models/asap7sc7p5t_SEQ_*.v || { echo "scan: flop delay not set in the cell models"; exit 1; }
iverilog -g2012 -o $out/sim -s scan_tb scripts/scan_tb.v $out/cluster.v \
  $out/models/asap7sc7p5t_*.v $kit/empty.v > $out/compile.log 2>&1
vvp -n $out/sim > $out/run.log 2>&1

logs=$root/vrd_LEVEL/logs/asap7/vrd_LEVEL/base/3_stitch.log
python3 scripts/scan_result.py --log $out/run.log --out $root/checks/scan.txt \
  --netlist $out/vrd_quad.v $out/vrd_engine.v $out/vrd_cluster.v \
  --stitch ${logs//LEVEL/quad} ${logs//LEVEL/engine} ${logs//LEVEL/cluster}
