The quad of the reworked acknowledge bound, routed and signed off
=================================================================

The base quad was built from synthesis on b588dc5, whose tree keys are
formed from the line summaries and whose group-enable changes no longer
void a scan in flight (``make quad``, eight threads a stage). The quad of
e99f1c8, which adds the held-event mend of the cores, is not laid out. The
layout was signed off from a work tree with main's files and the two quad
core files of b588dc5, so that the bench, equivalence and netlist checks
read the RTL that was built::

   signoff run signoff/vrd_quad.toml --record --out build/signoff/vrd_quad
   SIGNOFF FAIL vrd_quad (not signed off): 25 passed; failed: mutants, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +0.2
     - -9.5
     - ideal clocks; 48% placed (50% on 1e92907, 13,964 um2)
   * - tree, after repair
     - -6.7 (TNS -0.05 ns)
     - +8.9
     - registers 202.2 to 279.8 ps at SS, skew 77.6 ps
   * - global route, after repair
     - -29.4 (TNS -0.27 ns)
     - +10.0
     - 61,495 cells, SLVT 21.1%, no overflow
   * - detailed route
     -
     -
     - 0 violations in 44.5 minutes, peak 24.7 GB
   * - ECO stage, extracted
     - -74.3 (TNS -2.19 ns) to +3.2
     - +2.3
     - 713 cells swapped in 19 passes, 1 driver for slew
   * - sign-off
     - +1.5
     - +2.5
     - power 10.42 mW on the workload

The ECO stage's swap mode stopped at its tenth pass with -7.7 ps (2 ps
gained in that pass), so it now runs up to thirty; the rerun from the
routed database met its 3 ps margin in pass 19. The quad of 1e92907 had
read -35.9 ps (TNS -5.41 ns) at global route before it was stopped for
this RTL.

Sign-off's misses, each a row in ``signoff/pending``:

- electrical: one data pin at 324.5 ps against 320 ps at SS, behind an
  AO22x2 that is SLVT already (325.3 ps on the quad of e2fb9c4).
- clocks: one clock pin, ``rsp_valid_q``, at 86.0 ps against 60 ps at TT.
  The flow saw 291 clock pins over 55 ps at SS after the route, worst
  90.1 ps, and the swap mode leaves the tree alone.
- mutants: all modules 24 of 30 (80% against 85%); control passes. The
  survivors lie in the clean's mismatch count and in the cores' event
  hazard, crossed wait, held hazard, early acknowledge and standing line.

.. image:: quad-reworked.png
   :width: 450

Not done: the final quad's route (run record ``final-quad-grt``), the top
on these views, and the project's own checks (utilization, flat timing,
power) on this database.
