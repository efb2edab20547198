The engine signed off
=====================

The engine of the merged source (0735661, base revision) was taken again
from its global route with the flow of 35f5cef, on eight threads: the
global route stage now ends with a slew repair on its final routes (30%
margin, scan enable's case lifted) and a hold repair after it, inside an
incremental route. Everything before the global route is that of run
record ``base-route-converged``.

.. list-table::
   :header-rows: 1

   * - Flow
     - Last global-route repair
     - Router passes
     - Final, extracted
     - Sign-off
   * - 4304ab6
     - none
     - 20,630, 4,932, 4,172, 200, 3, 1, 0
     - setup +3.2 ps, hold +4.8 ps
     - 24 passed; 16 SE pins at 386.9 ps against 320 ps
   * - c1ac955
     - 133 slew violations, 79 buffers
     - 20,421, 4,859, 3,905, 204, 14, 2, 2, 0
     - setup +7.1 ps, hold -2.9 ps
     - not run; no pin over the slew limit in a scratch session
   * - 35f5cef
     - 133 slew violations, 79 buffers, then 17 hold buffers
     - 20,562, 4,743, 4,015, 186, 1, 0
     - setup +3.4 ps, hold +6.1 ps; tree 193.6 to 262.2 ps, skew 68.6 ps;
       40,682 cells, SLVT 14.2%
     - see below

The first sign-off run of 35f5cef (``signoff run signoff/vrd_engine.toml
--record``) passed every measurement and failed only on the electrical row
left in ``signoff/pending`` ("nothing fails under the pending row
vrd_engine:electrical: remove the row"), so the row went and the run was
repeated::

   SIGNOFF PASS vrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run (``runs/signoff.csv``): setup +1.8 ps and hold +6.1 ps
over every corner and mode, power 7.59 mW, 409,270 um of wire, cell area
5,703 um2.

.. image:: base-signoff-engine.png

Not checked here: the engine inside the top. The flat timing of the three
levels has not been run on this engine's final netlist, and the top has
not been rebuilt on its views.

Rebuilt on the flow of ad9ebac
------------------------------

The flow of ad9ebac changed synthesis (register copies with ``keep``), the
tree stage and the global route stage for the quad and the top. The engine
sets none of the new variables: its synthesis, detailed placement and tree
stage came out byte for byte the same as those of 35f5cef, its global route
differed in the database file and gave setup +18.8 ps and hold +9.8 ps, and
the router ended clean. ``signoff run signoff/vrd_engine.toml --record``
gave ``SIGNOFF PASS vrd_engine: 28 passed`` with setup +1.82 ps and hold
+6.06 ps, and every recorded figure in ``runs/signoff.csv`` equal to the
earlier run's.

Again on 9e45c3f, after the final revision's change to
``rtl/quad/vrd_quad_core.sv`` (the base netlists byte for byte the same),
on the same databases: ``SIGNOFF PASS vrd_engine: 29 passed``.
