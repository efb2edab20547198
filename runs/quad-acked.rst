The quads of the acknowledge-bound rework, routed and signed off
================================================================

Both quads were built from synthesis on 6ee057d (a group change waits in
the link while an acknowledge's scan is past its tree cycle; a repeated
acknowledge in the tree or read cycle only sets its APR bit), with
``make quad`` and ``make REVISION=final quad``, eight threads a stage. The
swap mode of the ECO stage now counts a net's driver pin in its slew scan
(66eef9a), so drivers of output ports are seen. The base quad was signed
off from main with ``signoff run signoff/vrd_quad.toml --record --out
build/signoff/vrd_quad``::

   SIGNOFF FAIL vrd_quad (not signed off): 26 passed; failed: electrical; open: clocks

electrical failed only on its pending row, under which nothing fails any
more. clocks has one pin over, at the typical corner::

   fail slew/func/TT: 60.753 ps (at most 60), g_core[3].u_core.u_queue.read_pointer[0]$_DFF_P_/CLK; 1 of 6298 pins over

.. list-table::
   :header-rows: 1

   * - Stage
     - Base quad (ps)
     - Final quad (ps)
   * - detailed placement, setup
     - +1.3 (49%)
     - +1.5 (52%)
   * - tree, setup after repair
     - -16.8 (TNS -0.58 ns)
     - -5.1 (TNS -0.02 ns)
   * - global route, setup after repair
     - -24.1 (TNS -1.29 ns)
     - -27.1 (TNS -0.91 ns)
   * - register arrivals at SS, global route
     - 201.5 to 294.3, skew 92.9
     - 212.5 to 308.8, skew 96.2
   * - detailed route
     - 0 violations in 53 minutes
     - 0 violations in 57 minutes, peak 26.9 GB
   * - ECO stage (swap mode), extracted
     - -60.2 to +3.1 in 25 passes, 948 cells; 1 driver for slew
     - -85.4 to -17.1 in 30 passes, 1,341 cells; 4 drivers for slew
   * - cells after the final stage
     - 63,727, SLVT 20.7%
     - 73,217, SLVT 22.9%
   * - sign-off, setup (SS) and hold (FF)
     - +3.5 and +2.7
     - see below

Sign-off of the base quad passes slack at every corner and mode, drc,
lvs, routing, ir, power (10.54 mW on the workload), gatesim, equiv,
bench, coverage and mutants (all modules 26 of 30 with its second bench,
76.7% by its own bench alone). The data slew misses of the quad of b588dc5
are gone: the port drivers over the limit after the route are now swapped
to LVT (an INVx2 at 330.1 ps on the base, three INVx2 at 326.6 to 343.3 ps
and a BUFx2 on the final quad). The clock pin that misses by 0.75 ps sits
behind a leaf of the tree, which the swap mode leaves as it is.

The final quad misses setup by 17.1 ps after the ECO stage. Its worst path
runs from core 1's line SRAM (clocked 289.6 ps from the pin through one
skew buffer) into core 0's ``staged_valid_q``. The swap mode left four RVT
cells on that path (``_074092_`` AO22x2, ``place10534`` BUFx5,
``_074093_`` AO221x1, 122.8 ps, and ``_074094_`` XNOR2x2) although the
path was the worst one in its last passes. In a scratch OpenROAD session
on the stage's database and SPEF, the four swapped to LVT by hand moved
the worst slack to -16.6 ps, the next path taking over. Their nets are
signal nets and the cells are found by name, so why the passes skipped
them was not traced.

The final quad was signed off the same way (``signoff run
signoff/vrd_quad-final.toml --record --out build/final/signoff/vrd_quad``)::

   SIGNOFF FAIL vrd_quad-final (not signed off): 24 passed; failed: coverage, mutants, slack, clocks
   fail setup/func/SS: -0.017082 ns (at least 0), g_core[1].u_core.u_sram.u_macro/rd_out[236] to g_core[0].u_core.staged_valid_q$_DFF_P_/D; 9 of 15851 endpoints miss, by 0.08674 ns in all
   fail slew/func/TT: 61.604 ps (at most 60), g_link[3].u_link.residency_count[0]$_DFF_P_/CLK; 4 of 6997 pins over
   error run: run test=queue,quad_id=0 of vrd_quad_tb does not pass: BENCH FAIL at cycle 317: core 0: response kind 4

Hold, drc, lvs, routing, electrical, ir, power, equiv, gatesim and the
top's bench pass. Coverage and mutants could not run, because the quad's
own bench (``make bench-quad REVISION=final``) does not model the response
kind that the final revision adds. Each miss is a pending row. With the quad bench mended
(14038a0), a second run of the same command read::

   SIGNOFF FAIL vrd_quad-final (not signed off): 24 passed; failed: coverage, mutants; open: slack, clocks

coverage and mutants now pass (all modules 26 of 30 and control 16 of 20
with the second bench, 76.7% and 70% by the quad's own bench alone) and failed only on
their pending rows, which went; slack and clocks are open on theirs.

.. image:: quad-acked.png
   :width: 450

Not done in this run: a fix of the clock pin and of the final quad's
setup, which need the tree's leaf or the path's cells sized, with routing.
