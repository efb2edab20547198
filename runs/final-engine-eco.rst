The final engine after the ECO stage's Vt swaps
===============================================

The final engine was built again from synthesis on a new machine (``make
engine REVISION=final``, eight threads a stage), and it came out as in
``final-engine-repaired``: global route -19.8 ps, routed clean (0
violations in 77 minutes, peak 19.7 GB), -74.5 ps extracted (TNS -0.69 ns).
It now takes the ECO stage in its swap mode (97c5a21), as the quad does:
one extraction, Vt swaps on the failing paths, a cell put back where a swap
breaks hold, and nothing routed again. One pass was enough::

   [INFO FLW-0470] Vt pass 1: 309 swaps, 0 undone for hold, setup 4.1 ps, hold 6.0 ps
   [INFO FLW-0471] 263 cells swapped to a faster Vt

   signoff run signoff/vrd_engine-final.toml --record --out build/final/signoff/vrd_engine
   SIGNOFF FAIL vrd_engine-final (not signed off): 25 passed; failed: gatesim, slack, clocks   (RTL 1e92907)

.. list-table::
   :header-rows: 1

   * - Check
     - Before (final-engine-repaired)
     - After the swaps
   * - setup, sign-off
     - -86.0 ps at placement (pending row), -74.5 ps extracted
     - +4.1 ps
   * - hold, sign-off
     - +6.6 ps
     - +6.0 ps
   * - clock-pin slew at TT
     - 65.1 ps against 60 ps at placement (pending row)
     - passes
   * - power on the workload
     - 7.38 mW
     - 7.58 mW

Slack and clocks failed only because their pending rows had nothing left
to cover, so the rows went. The one real failure was gatesim: the bench's
``switch_race`` at the gate-level run's seed 2 saw a non-best offer after a
change of group enables on core 2. That was the quad's fault (events held
in a core's queue through a switch reached the lines after the restoring
mask's scan), mended at e99f1c8. The same command on that RTL, with the
engine's databases unchanged::

   SIGNOFF PASS vrd_engine-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` did not move. The ECO stage of this
database ran with ten swap passes at most (it needed one); the stage now
allows thirty, which gives the same swaps here. The swaps changed no geometry, so the picture is
that of ``final-engine-repaired``. Not looked into: the 144.7 ps spread of
the register arrivals (206.9 to 351.7 ps at SS).

On the quads of 6ee057d
-----------------------

The ECO stage ran again once its stamp took in the swap mode's slew scan
(09266c0), with the same result: 263 cells swapped, setup +4.1 ps, hold
+6.0 ps. ``signoff run signoff/vrd_engine-final.toml --record --out
build/final/signoff/vrd_engine`` on main with the quads' RTL of 6ee057d::

   SIGNOFF PASS vrd_engine-final: 28 passed
