Clock gates in series on the frozen RTL
========================================

The frozen quad's tree balanced its ungated line branch against core
branches that passed up to three clock gates, with a chain of twelve delay
buffers (run record ``quad-frozen-grt``), and the flat insertion on the final
netlists was 1,115.9 ps against the specification's 600 ps
(``top-frozen-route``). The plan's rule under "Gating levels" is that a gate
never sits behind another leaf gate. We traced every register's clock in the
synthesised netlists to find where the frozen RTL breaks it.

Cause
-----

A wrapper gate whose registers also have enables of their own gets a Yosys
``clockgate`` cell behind it for each of those enables. Five places did this:

.. list-table::
   :header-rows: 1

   * - Level
     - Wrapper
     - Gates behind it
     - Flops behind two leaf gates
   * - quad
     - ``u_clean.u_clean_gate`` (clean sequencer)
     - 7
     - 58
   * - engine
     - ``u_switch.u_pending_gate`` (pending beat)
     - 2
     - 80
   * - engine
     - ``u_merger.g_buffer[0..1].u_gate`` (merge buffers)
     - 1 each
     - 43 each
   * - engine
     - ``u_merger.g_entry[0..7].u_op_gate`` (operation lists)
     - 8 each
     - 40 each
   * - engine
     - ``u_fifo.u_gate`` (switch FIFO)
     - 8
     - 176
   * - top
     - ``u_switch.g_map[0..15].u_gate`` (residency map)
     - 1 each
     - 9 each

In the partitions these flops sat behind the root gate, the wrapper and the
Yosys gate. At the top they sat on ``mesh_clk`` behind the wrapper and the
Yosys gate.

Fix
---

Each of these wrappers was removed, and its registers are written on the
parent clock (the root clock, or ``mesh_clk`` for the residency map) inside
``if`` on the wrapper's old enable, which keeps the synchronous reset. Yosys
then makes one gate per distinct enable on the parent clock. The switch
FIFO's entry enables already imply its wrapper's enable, so its block only
changed clock, and its now unused ``scan_en`` input was removed. No other
wrapper covers registers with enables of their own, so the others stay.

``make check-clock-depth`` (``scripts/clock_depth.sh``) is the new check.
Run on a synthesis of the frozen RTL it fails::

   vrd_quad: 6914 flops by gate depth (0: 46, 1: 702, 2: 6108, 3: 58), 99.3% gated
   MISS vrd_quad: u_clean.u_clean_gate.u_icg has 7 gates behind it, 58 flops and 0 macros at two leaf gates, e.g. clean_line[0]$_DFF_P_
   vrd_engine: 5735 flops by gate depth (0: 11, 1: 557, 2: 4505, 3: 662), 99.8% gated
   MISS vrd_engine: u_fifo.u_gate.u_icg has 8 gates behind it, 176 flops and 0 macros at two leaf gates, e.g. event_data[0]$_DFF_P_
   ...
   MISS vrd_cluster: u_switch.g_map[9].u_gate.u_icg has 1 gates behind it, 9 flops and 0 macros at two leaf gates, e.g. map_vpe[72]$_DFF_P_
   clock depth: vrd_quad 6914 flops to depth 3, vrd_engine 5735 flops to depth 3, vrd_cluster 2347 flops to depth 2, at most one leaf gate below the root: MISS

and on the changed RTL it passes::

   vrd_quad: 6914 flops by gate depth (0: 46, 1: 702, 2: 6166), 99.3% gated
   vrd_engine: 5735 flops by gate depth (0: 11, 1: 557, 2: 5167), 99.8% gated
   vrd_cluster: 2347 flops by gate depth (0: 48, 1: 2209, 2: 90), 98.0% gated
   clock depth: vrd_quad 6914 flops to depth 2, vrd_engine 5735 flops to depth 2, vrd_cluster 2347 flops to depth 2, at most one leaf gate below the root: pass

Results
-------

Both netlists come from ``make build/vrd_LEVEL/1_synth.v`` on two threads,
the frozen one from the RTL of c4016db. Depth counts every gate in front of a
flop, the root or region gate included.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops at depth 0 / 1 / 2 / 3
     - Gates
     - Gated flops
     - Cells, area (um2)
   * - quad, frozen
     - 46 / 702 / 6,108 / 58
     - 300
     - 99.3%
     - 56,033, 13,023.5
   * - quad, changed
     - 46 / 702 / 6,166 / 0
     - 300
     - 99.3%
     - 55,715, 12,994.2
   * - engine, frozen
     - 11 / 557 / 4,505 / 662
     - 297
     - 99.8%
     - 35,569, 6,804.3
   * - engine, changed
     - 11 / 557 / 5,167 / 0
     - 288
     - 99.8%
     - 35,879, 6,824.3
   * - top, frozen
     - 48 / 2,065 / 234 / 0
     - 144
     - 98.0%
     - 10,040, 1,366.6
   * - top, changed
     - 48 / 2,209 / 90 / 0
     - 144
     - 98.0%
     - 9,921, 1,361.1

The flop counts are unchanged at every level, and so are the flops at depth
0: the reset stages and synchronisers, the wake flags, the ring node's
``ring_clk`` side and both halves of its crossing, the quad's position, and
the valid, ready and credit bits of the input and link registers.

``make bench THREADS=2`` passes all 12 runs, and each run's log (switch end
times, figures and worst cases) is the same as that of the frozen RTL,
built from c4016db beside it. ``scripts/bench_seeds.sh`` over traffic seeds
1 to 10 of ``workload``, ``switch_context``, ``switch_race`` and
``redecide`` passes its 40 runs on both, again with the same logs apart
from Verilator's own timing lines. ``signoff run --only lock,design,bench``
passes lock, design and bench at every level (verdict SIGNOFF PARTIAL, the
other checks not run).

Not run
-------

No stage after synthesis was run, so the effect on the trees, the flat
insertion delay and skew, hold and idle power is not measured yet.
``make check-clock-gating`` reads placed databases and was not run, so the
gated shares above are from ``check-clock-depth``, which counts a flop as
gated by the same rule (its clock reaches a gate's output). Sign-off's
equivalence, gate-level simulation and mutant checks were not run on the new
netlists.
