Both partitions routed to convergence
=====================================

The merged source of 0735661 (base revision) was rebuilt on a new machine
from synthesis with the flow of 4304ab6, eight threads a level. Two flow
changes went in before the global route: the router runs up to 30 passes
and stops at the first one that leaves no violation (it was bounded at four),
and the global route stage repairs slew with the scan enable's case analysis
lifted and a 20% margin, for the SE net of the engine's split leaf gate that
read 548 ps once routed (run record ``base-route-engine``). The tree stage
gave the same figures as in run record ``clock-groups``.

Router
------

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each pass
     - Route time
     - Final stage, extracted
   * - engine
     - 20,630, 4,932, 4,172, 200, 3, 1, 0
     - 2,130 s
     - setup +3.2 ps, hold +4.8 ps; tree 193.6 to 262.5 ps, skew 68.9 ps;
       40,586 cells
   * - quad
     - 27,769, 5,813, 4,593, 203, 11, 5, 5, 0
     - 3,686 s
     - setup -69.4 ps, hold +2.8 ps; tree 186.8 to 272.2 ps, skew 85.4 ps;
       65,688 cells

The four bounded passes of the first full pass stopped at 131 to 243
violations. The same router clears them in three or four more passes, the
last ones on its guide and stubborn tiles, so the router's leftovers were a
bound, not a placement or pin-access fault.

.. image:: base-converged-engine.png

.. image:: base-converged-quad.png

Engine sign-off
---------------

``signoff run signoff/vrd_engine.toml --record`` (11 min)::

   SIGNOFF FAIL vrd_engine (not signed off): 24 passed; failed: routing, drc, lvs; open: electrical

routing, drc and lvs failed only on their pending rows ("nothing fails
under the pending row ...: remove the row"): the router's result, the DRC
deck's 36 windows and the LVS trace are clean, and the rows went. Slack
passes at every corner and mode (+1.4 ps setup, +4.8 ps hold over 26,450
endpoints), and so do clocks, gatesim, equiv, power (7.59 mW) and IR.
electrical stays open::

   fail slew/func/SS: 16 pins over; worst _67818__copy2/SE 0.3869 ns (at most 0.32), _67818_/SE 0.3863 ns (at most 0.32)

The net is ``net4322``: one BUFx12 at (77, 90) um driving 31 pins down to
(45, 7) um, the SE pins of the leaf gate ``_67818_`` and its 16 copies. The
global route's repair found 82 slew violations and mended them, but the
last full global route after timing repair left this net at 299 ps on its
estimate, under 320 ps, and the detailed route and extraction put it at
387 ps. With the margin the repair mends it (299 to 158 ps in a scratch
session on the global route's database), so the miss is the step from the
last estimate to the routed wire, after which nothing repairs.

Quad sign-off
-------------

``signoff run signoff/vrd_quad.toml --record`` (23 min)::

   SIGNOFF FAIL vrd_quad (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical

routing and lvs failed only on their pending rows, which went; drc,
gatesim, power, IR, mutants and the SDC checks pass, and port skew now
passes. Open:

* slack: setup -69.4 ps on 774 of 15,581 endpoints (TNS -9.48 ns),
  ``u_scan.select_core_q[1]`` into ``g_core[0].u_core.rescan_q`` through
  the select stage: the one-hot core select drives the 4-to-1 mux of the
  cores' 256-bit rows (1,024 row bits, behind three buffer levels), then
  the row compare and the core's rescan decision (review finding R15).
  Output setup -62.6 ps on ``east_line_data``, whose pass-through registers are the quad's latest (line gate copies at about
  271 ps). The global route's estimate was -31.2 ps.
* clocks: 8 clock pins at 78.1 ps against 60 ps at the typical corner
  (``g_core[0].u_core.rst_n`` first).
* electrical: 13 data pins at up to 347.1 ps against 320 ps.

ECO on the routed engine
------------------------

``flow/eco.tcl`` now repairs slew and capacitance on the extracted
parasitics (scan enable's case lifted, 10% margin), repairs hold only where
it fails, and counts a swap between the R, L and SL cells of one name as no
change to the wires, since ASAP7 draws them alike but for the implants.
``make build/vrd_engine/5_eco.odb`` (2,945 s):

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Router
   * - 1
     - 12 buffers and 2 resized cells in 18 nets, no setup or hold
       repair; 29 nets changed, 17 lose their wires
     - 592, 70, then ``[ERROR DRT-1231] Pin
       u_switch.forward_ready\[3\]$_DFF_P_/SE does not have access point``;
       the five nets of that flop lose their wires, and the second attempt
       gives 664, 137, then 67 for seven passes
   * - 2
     - none (0 slew violations left)
     - 67

The slew is mended (setup +16.1 ps, hold +4.9 ps after the ECO), but the
router leaves 67 violations (metal spacing 47, 20 of them on M1, shorts 7),
against none on the routed database. The stage stays out of the chain to
GDS, and the engine's sign-off figures above are those of its detailed
route. The DRT-1231 is again on the SE pin of a flop that sits on a net the
edit changed; why its access point is lost has not been traced.

Flat timing at the tree stage
-----------------------------

The flat check wrote its netlists' parasitics with the platform's clock
wire estimate, while the tree stage and the partitions' views use M5. The
flat session then read 382 ps of input slew at a quad's line gate whose own
view had 41 ps, and 170.9 ps of delay through it. With M5 for the clock
wires in ``scripts/netlist.tcl`` (76dcaa7), ``make check-flat-timing
CHECK_STAGE=4_cts`` on the same tree-stage databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Insertion
     - Skew
   * - func, slow, platform clock estimate
     - -110.1 ps
     - -49.7 ps
     - 745.3 ps
     - 218.0 ps
   * - func, slow, M5 clock estimate
     - -27.3 ps
     - -38.2 ps
     - 581.5 ps
     - 102.7 ps
   * - func, fast, M5 clock estimate
     - +199.4 ps
     - -24.0 ps
     - 406.3 ps
     - 120.4 ps

The worst hold at the fast corner is the engine's ``line_data[0]``,
clocked at 270.2 ps, into the top's ``south_line_data[0]``, clocked at
336.7 ps. The check now writes the clock paths of its earliest and latest pins. At
the slow corner the earliest is ``u_quad0/g_core[2].u_core.req_age[0]``
(behind an ICGx2 with two flops, 201 ps inside the quad against its mean
of 249 ps) and the latest the top's ``u_reset.engine_stage_n``, 581.5 ps at
the end of a matching chain of 20 RVT BUFx2. At the fast corner the
earliest is the top's ``u_reset.u_mesh_sync.stage1`` at 285.9 ps, also
behind such a chain: RVT delay cells speed up more from slow to fast than
the SLVT tree, so groups matched at the slow corner come apart at the fast
one. Neither estimate gives the last record's 583.1 ps insertion and
311.5 ps earliest arrival on these databases, so which netlists that run
read is not known; these figures replace them.

Two scratch trials, nothing committed from either:

* The top's tree stage with SLVT BUFx2 as the matching delay cell (a copy
  of the flow, the same placement): its own registers 291.0 to 577.2 ps at
  the slow corner and 291.5 to 358.4 ps at the fast one (251.2 to 335.7
  before), hold at the fast corner +6.6 ps (-27.5 before), setup -18.3 ps.
  It changes ``flow/clock_gates.tcl``, which every level's tree stage reads,
  so it waits for the partitions' next rebuild.
* Early leaf gates swapped from SL to L or R cells: the quad's earliest
  register moved only from 201.0 to 207.0 ps, its latest went from 278.6
  to 296.8 ps and setup from -29.9 to -51.4 ps; the engine's skew went from
  72.8 to 68.1 ps with setup from +0.7 to -21.7 ps. Not kept.

``make check-power CHECK_STAGE=4_cts`` on the same netlists: idle 4.22 mW
over a workload of 34.6 mW, 12.2% (11.9% with the platform's clock
estimate, run record ``clock-groups``).

The global route's last repair
------------------------------

After the full global route that follows timing repair, the stage now
repairs slew once more with a 30% margin and routes the repaired nets
incrementally (c1ac955). On the engine it found 133 slew violations and
added 79 buffers; the router again finished clean (20,421, 4,859, 3,905,
204, 14, 2, 2, 0 violations, 2,151 s). In the final database the SE net is
at 206 ps and no pin is over the slew limit at the slow corner with the
scan enable's case lifted, but hold reads -2.9 ps at the fast corner
(setup +7.1 ps), since nothing repaired hold after those buffers. Hold is
now repaired after that last slew repair, inside the incremental route
(35f5cef); the engine is being rebuilt from its global route with it.

The top on the routed partitions
--------------------------------

``make build/vrd_cluster/5_grt.odb`` on the partitions' routed views of
this record: tree stage setup -4.8 ps and hold -30.7 ps, global route
without overflow in 225 s, setup -38.5 ps and hold -37.1 ps at the fast
corner after repair. The worst hold is a feedthrough::

   cpu_req_data[190] (in), input external delay from u_reset.g_quad[2].stage_n at 271.6 ps
   input391/Y (BUFx4_ASAP7_75t_R)            17.4   289.8
   u_quad1/cpu_req_data[54] (vrd_quad)         0.3   290.1
   u_quad1/mesh_clk at 230.9 ps, library hold time 88.2 ps
   slack -37.1

The port budgets count from the top's own register at the mean arrival
(``at_mean_arrival``), 271.6 ps at the fast corner, while the quad's view
asks for its input data no earlier than its own registers, about 150 ps
behind its clock pin there. The top's own registers sit behind matching
chains of RVT delay cells, which are relatively faster at the fast corner
than the SLVT trees of the partitions, so the reference runs early there.
The SLVT delay cells of the scratch trial above move the top's registers
about 30 ps later at the fast corner. The top was not routed.

The final revision's engine
---------------------------

``make REVISION=final build/final/vrd_engine/3_dpl.odb``: 48,859 cells,
62% utilization in the base outline (the base places at 52%), SLVT 13.3%,
positive setup and hold at placement estimates. Its tree stage was
started with this record.

Not run or not checked
----------------------

The quad's ECO was stopped in its first round when the global route
stage changed. Flat timing was not run on the routed partitions.

The quad with the global route's last repair
--------------------------------------------

The quad was taken again from its global route with the flow of 35f5cef
(a run on c1ac955 was killed by the kernel for memory in its router's
second pass, beside CI and the final engine's router). The router finished
clean in six passes (27,975, 5,752, 4,486, 205, 10, 0; 2,948 s); final stage
setup -72.4 ps, hold +5.9 ps, tree 186.7 to 271.1 ps, 65,780 cells.
``signoff run signoff/vrd_quad.toml --record``::

   SIGNOFF OPEN vrd_quad (not signed off): 25 passed; open: slack, clocks, electrical

Every failure is a listed row. Against the run on 4304ab6: data slew 3 pins
at 332.4 ps (13 at 347.1 ps), setup -72.4 ps on 619 endpoints and TNS
-6.35 ns (-69.4 ps, 774, -9.48 ns), output setup -55.9 ps (-62.6 ps), and
8 clock pins at 80.0 ps (78.1 ps). The clock pins hang on the ungated
registers' group, whose tree the global route's repair does not touch.

.. image:: base-signoff-quad.png
