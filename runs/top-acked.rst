The base top on the quad of 6ee057d
===================================

The base top was built from synthesis with ``make cluster`` (eight threads
a stage) on the routed views of the base quad of run record ``quad-acked``
and of the engine of run record ``engine-rebuilt``, and signed off with
``signoff run signoff/vrd_cluster.toml --record --out
build/signoff/vrd_cluster``. Its flow is the one of run record
``top-routed``: groups on the trunk's ends, the ECO stage's rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +1.0
     - +9.6
     - mesh_clk sinks 91.6 to 526.6 ps at SS before repair
   * - global route
     - -21.8 (TNS -0.17 ns)
     - +10.0
     - quad0's ``west_rsp_payload[9]`` (578.9 ps after its clock pin, on 25 fF) into ``u_registers.tag_count``; no overflow
   * - detailed route
     -
     -
     - 29 passes to 0 violations in 21 minutes
   * - ECO stage, round 1
     - -53.6 extracted, +3.3 after repair
     - +2.1
     - 19 cells resized (17 Vt), 1 cloned, 4 hold buffers; 2 clock leaf nets split, 7 copies; router 428, 92, 80, 3, 1, 1, 0
   * - ECO stage, round 2
     - +2.7
     - +1.5
     - nothing to edit; clock pins at most 50.5 ps at SS
   * - final stage
     - +2.7
     - +1.5
     - 14,142 cells, SLVT 7.4%; mesh_clk sinks 281.5 to 511.5 ps at SS

Extracted, the top read 32 ps worse than at its global route, on the
same ``tag_count`` endpoints (32 of them failing). One round of the ECO
stage's repair, mostly Vt swaps, took it back. The worst path of the
extraction was not read further.

Sign-off::

   SIGNOFF FAIL vrd_cluster (not signed off): 26 passed; failed: clocks, electrical; open: levels

Slack passes at every corner and mode, and so do drc (58 minutes), lvs,
routing, ir, power, bench, gatesim, coverage, mutants, equiv and the SDC
checks. clocks passes every item, port skew included; it failed only on
its old pending row, since removed. electrical fails on one data pin::

   fail slew/func/SS: 1 pins over; worst _10184_/A1 0.3377 ns (at most 0.32)

levels reads the quad's report of run record ``quad-acked``, which is
SIGNOFF FAIL on one clock pin.

.. image:: top-acked.png
   :width: 450
