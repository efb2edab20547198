The final quad from the SGI fix to global route
===============================================

The final revision's quad (RTL of main at a61ab0b, the SGI best of run
record ``sgi-best-placed``, the select copies of ad9ebac) was taken through
the tree stage with ``make REVISION=final build/final/vrd_quad/5_grt.odb``
(six threads; placement on four). Setup at detailed placement was +0.9 ps
(72,214 cells), but the tree stage read -405.7 ps of setup and -411.5 ps of
hold before its repair, and -242.3 ps after it, all at ``g_sgi`` flops.

Cause
-----

``report_checks`` on the tree stage's database (scratch session, placement
parasitics, clock wires on M5) showed both ends behind
``g_core[*].u_core.g_sgi.u_sgi_gate.u_icg``, an ICGx2 that drove 96 sinks,
103 fF, with no buffer: 818 ps of slew and 341 ps of delay at the slow
corner. Its sinks were 16 more clock gates and the SGI flops. The SGI
flops hold their fields through most changes, so synthesis gave them gates
of their own behind the wrapper gate: two gating levels where the clock
plan allows one. The project's own ``check-clock-depth`` finds it on that
netlist (``vrd_quad 7633 flops to depth 3 ... MISS``; ``g_core[0].u_core.
g_sgi.u_sgi_gate.u_icg has 16 gates behind it, 80 flops``); it had not been
run on the final revision's netlists.

Change (9e45c3f)
----------------

The SGI flops run on the core's clock with the wrapper's enable folded into
their own, as the base's wrappers were changed before the freeze (the
freeze table's row). The base quad's netlist is byte for byte the same
(``cmp`` against the synthesis of ad9ebac); the final bench passes 12 of
12 runs (``make REVISION=final bench``); ``check-clock-depth`` on the new
final quad netlist: ``vrd_quad 7665 flops to depth 2 ... pass``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - before (a61ab0b)
     - after (9e45c3f)
   * - detailed placement, setup / hold
     - -2.8 ps / -9.1 ps, 72,214 cells
     - +0.9 ps / -10.1 ps, 70,165 cells (SLVT 17.4%)
   * - tree stage, before its repair
     - -405.7 ps / -411.5 ps
     - -102.4 ps / -68.7 ps (the base quad: -111.2 / -70.2)
   * - tree stage, after its repair
     - -242.3 ps / +6.2 ps
     - -9.4 ps / +9.0 ps, 74,169 cells
   * - global route
     - not run to the end
     - -30.0 ps / +10.0 ps, no overflow (39.8% usage), 74,678 cells,
       SLVT 19.3%

The final quad was not routed in detail in this session: its router needs
about 24 GB, which the machine did not have beside the base's sign-off
runs and the top's ECO stage. The base quad read -16.5 ps at global route
and met timing after its ECO stage (run record ``quad-eco``).
