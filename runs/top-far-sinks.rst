The base top on the quad of quad-far-sinks
==========================================

The base top of 6ee057d was built again with ``make cluster`` (eight
threads a stage) from its floorplan, since the views of the base quad of
run record ``quad-far-sinks`` changed, with the engine of run record
``engine-rebuilt``, on the flow of aab2c05 (its ECO stage buffers slow
partition outputs and reroutes the nets of leftover router violations;
neither was needed here). Signed off with ``signoff run
signoff/vrd_cluster.toml --record`` (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +0.2
     - +9.6
     -
   * - global route
     - -12.3
     - +10.0
     - no overflow
   * - detailed route
     -
     -
     - 27 passes to 0 violations in 30 minutes
   * - ECO stage, round 1
     - -43.8 extracted (TNS -0.85 ns)
     - +4.5
     - 0 partition outputs over 300 ps; 2 clock leaf nets split or moved (24 pins over 55 ps at SS, worst 116.6 ps), 7 copies; repair; 38 nets rerouted, router 374, 75, 68, 1, 1, 0
   * - ECO stage, round 2
     - +6.8
     - -0.5
     - hold repair on 2 nets; router 12, 0; clock pins at most 54.8 ps at SS
   * - ECO stage, round 3
     - +6.8
     - +2.9
     - nothing fails, no more rounds
   * - final stage
     - +6.8
     - +2.9
     - 14,151 cells, SLVT 7.1%

Sign-off. The first run, on 532cc9a with ``vrd_cluster:electrical``
still pending, read electrical 13 of 14, failed only on that row
(nothing fails under it), with slack, clocks, routing and ir passing. The
row went in 29544ff, and a second run on that commit, with ``--out
build/signoff/vrd_cluster2``, read::

   SIGNOFF PASS vrd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run was stopped in its drc then. Figures of the second run:
setup +6.8 ps at SS (quad2's ``west_rsp_payload[9]`` into
``u_registers.tag_count[1]``), hold +2.9 ps at FF; data slew at most
287.2 ps at SS; clock pins at most 51.2 ps at TT; mesh_clk port skew
23.1 ps at SS against 55.6 ps; IR drop 1.06% (VDD) and 1.26% (VSS)
against 2%; 52.29 mW on the workload at TT; drc (258 rules, 47 minutes),
lvs and levels (both partitions' recorded reports pass) pass; mutants
all 27 of 30 and control 15 of 20 with the second bench; coverage 99.6%
of lines.

.. image:: top-far-sinks.png
   :width: 450

The final top
-------------

The final top of 6ee057d was built the same way with ``make REVISION=final
cluster`` on the final quad of run record ``quad-far-sinks`` and the final
engine of ``final-engine-eco``. Not signed off this session: the machine
ran the base top's sign-off twice meanwhile, and its levels check would
read the final quad's failing report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +0.8
     - +10.0
     -
   * - global route
     - -6.3
     - +10.0
     - no overflow
   * - detailed route
     -
     -
     - 29 passes to 0 violations
   * - ECO stage, round 1
     - +12.2 extracted
     - -0.2
     - 3 slew or capacitance misses; two quad2 outputs buffered beside
       their pins (``west_rsp_payload[21]`` and ``[23]``, 305.0 and
       330.8 ps); 4 clock leaf nets split or moved (37 pins over 55 ps at
       SS, worst 205.5 ps), 7 copies; router 680, 82, 69, 1, 1, 0
   * - ECO stage, round 2
     - +13.9
     - -10.3 (TNS -26.2 ps)
     - hold repair on 12 nets; router 44, 1, 0; clock pins at most
       54.5 ps at SS
   * - ECO stage, round 3
     - +13.8
     - +0.1
     - nothing fails, no more rounds
   * - final stage
     - +13.8
     - +0.1
     - 14,126 cells, SLVT 8.6%

The short at quad0's ``north_line_data[186]`` that stopped the final top
of run record ``final-top-eco`` did not occur on this run, so the ECO
stage's reroute of leftover violations was not exercised.

.. image:: top-far-sinks-final.png
   :width: 450
