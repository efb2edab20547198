The quads with far clock sinks on copies of their buffer
========================================================

Both quads of the RTL of 6ee057d were taken again from their tree stage
(3_dpl unchanged) with ``make quad`` and ``make REVISION=final quad``,
eight threads a stage, on the flow of 53a33fc to aab2c05:

- the tree stage, after the tree is built and repaired, puts register
  clock pins over 35 um from their tree buffer on copies of that buffer
  near them (``flow/clock_far_sinks.tcl``, ``CTS_FAR_SINK_quad``): 8
  copies on the base quad, 4 on the final;
- the ECO stage's swap mode takes eight paths an endpoint
  (``ECO_SWAP_PATHS_quad``), puts a BUFx4f halfway on a data net whose
  driver has no faster Vt and routes what that changed, and swaps cells
  on failing hold paths one step slower where setup keeps 20 ps.

The engines' tree stages are unchanged (their commands and stamps held).
Run again at eight threads, the base engine's tree stage gave one flop
another orientation than its signed-off database, which was kept
(``doc/status.rst``). The base quad's ECO stage, run again on the flow of
aab2c05, wrote its database byte for byte as before; so did the final
engine's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base quad (ps)
     - Final quad (ps)
   * - tree, setup after repair
     - -16.8, then -26.9 with the copies
     - -5.1, then -28.4 with the copies; hold -0.5
   * - global route, setup after repair
     - -33.4 (TNS -1.56 ns), hold +10.0
     - -24.1 (TNS -1.23 ns), hold +10.0
   * - register arrivals at SS, global route
     - 201.5 to 310.1, skew 108.6
     - 212.5 to 309.0, skew 96.5
   * - detailed route
     - 0 violations, 6 passes, 51 minutes
     - 0 violations, 8 passes, 54 minutes (a first run beside the base
       quad's router was killed for memory at 23.6 GB)
   * - ECO stage, extracted
     - -34.8; 4 drivers swapped for slew, one BUFx4f halfway on
       ``_018064_`` (AO22x2 SLVT, 150 um from its load, 331.7 ps), routed
       in 4 passes (157, 57, 49, 0 violations); -34.3 re-extracted, then
       +3.2 in 10 passes, 792 cells; hold +3.4
     - -65.4, hold -3.0; 8 port drivers swapped for slew; -18.5 after 23
       passes (1,499 cells, the last twelve passes gaining nothing); hold
       -1.1 after two cells went one step slower
   * - cells after the final stage
     - 63,745, SLVT 20.4%
     - 73,233, SLVT 22.2%
   * - sign-off, setup (SS) and hold (FF)
     - +3.2 and +3.4
     - -18.5 and -1.6

At global route the base quad read 9 ps worse than on the tree without
the copies (run record ``quad-acked``: -24.1 ps), with ``link_rst_n``, now
on a copy, at the worst, into the root gate's enable. The copies are not
balanced against the rest of the tree.

Sign-off of the base quad, ``signoff run signoff/vrd_quad.toml --record
--out build/signoff/vrd_quad`` on main at 3ff29ec, with the row
still in ``signoff/pending``::

   SIGNOFF FAIL vrd_quad (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks failed only on its pending row: "nothing fails under the pending
row vrd_quad:clocks: remove the row", and the row went in aab2c05. The
same command on b7af3f6, the database unchanged::

   SIGNOFF PASS vrd_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock items of the first run::

   pass slew/func/TT: 53.553 ps (at most 60), g_core[1].u_core.row_data_q[204]$_DFF_P_/CLK; 0 of 6298 pins over
   pass port_skew/func/SS/mesh_clk: 0.03595 ns (at most 0.05555); 0 of 843 port registers over

Slack passes at every corner and mode (setup +3.2 ps at SS, from core 1's
line SRAM into its ``rescan_q``; hold +3.4 ps at FF), and electrical
(data slew at most 296.7 ps at SS), drc, lvs, routing, ir (0.33%), power
(10.69 mW on the workload at TT), gatesim, equiv, bench, coverage (99.4%
of lines) and mutants (all modules 26 of 30, control 16 of 20, with its
second bench).

.. image:: quad-far-sinks.png
   :width: 450

The final quad
--------------

``signoff run signoff/vrd_quad-final.toml --record --out
build/final/signoff/vrd_quad`` on main at aab2c05::

   SIGNOFF FAIL vrd_quad-final (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks failed only on its pending row, since removed: no clock pin is
over (51.6 ps at most at TT, against 61.6 ps on the quad of run record
``quad-acked``). Electrical, drc, lvs, routing, ir, power, gatesim,
equiv, bench, coverage and mutants (26 of 30 and 16 of 20 with the second
bench) pass. Slack misses::

   fail setup/func/SS: -0.018518 ns, g_core[3].u_core.u_sram.u_macro/rd_out[58] to g_core[3].u_core.rescan_q$_DFF_P_/D; 5 of 15851 endpoints miss, by 0.03842 ns in all
   fail hold/func/FF: -0.001638 ns, cpu_req_data[135] to g_core[3].u_core.spare_data[25]$_DFF_P_/D; 1 of 15851 endpoints miss

The worst setup path runs from the line SRAM, clocked at 279.0 ps at SS
through its skew buffer and its RVT ICGx8DC, through an AO22x2 and an
AO221x2 that each drive about 26 fF of wire, into ``rescan_q``, clocked
at 200.2 ps: every logic cell on it is SLVT, so the swaps end there. The
hold miss is a flop that the port buffer of ``cpu_req_data[135]`` drives
directly, which no swap reaches. An ECO stage that buffered the eight
long nets on the failing paths and put a BUFx2 in front of that flop
(f4e1484) sent the router through 16,545 violations (1,148 after its
second pass, then clean); extracted, setup read -72.4 ps, and -42.8 ps
after the swaps. That database was not kept, and the step is off
(``ECO_SWAP_BUFFERS``, aab2c05). Why the reworked route read 54 ps worse
was not looked into. Not tried: an earlier clock at the SRAM (its gate is
RVT and stands behind a skew buffer, which the SRAM's input hold asks
for).

.. image:: quad-far-sinks-final.png
   :width: 450
