Clock trees by groups, judged at the tree stage
===============================================

The first full pass put the partitions' registers 480 to 650 ps behind their
clock pins and the top's registers about 1 ns down its tree (flat insertion
1,115.9 ps against 600 ps, run record ``top-frozen-route``). The tree builder
balanced every branch to the deepest one: the quad's line branch sat behind a
chain of twelve delay buffers, because the core branches passed up to three
clock gates. The routed top of that pass shows where its tree went, the
orange clock cells packed into the top logic's corner.

.. image:: top-frozen-clock.png

Cause
-----

Three things made the trees deep. Gates sat behind gates (run record
``clock-depth``). Large leaf gates, such as a core's 262-bit row buffer gate
or the quad's 269-bit line gate, each needed a subtree of their own. And the
tree builder, given one tree per clock net, balanced the gated branches
against the ungated ones with delay chains of up to 24 buffers: in a trial
on the engine with the gates already split, an ungated register at the AXI
edge still sat behind 23 delay buffers (``delaybuf_287`` to
``delaybuf_309``), and the root gate stood at the bottom of a three-level
tree of the ungated net, 165 ps from the pin.

Fix
---

``flow/clock_gates.tcl`` now runs at the start of the tree stage:

* buffers that repair put on a clock net before the tree come out;
* the root gate is placed beside the clock pin, as an SLVT ICGx4;
* every leaf gate that drives more than 24 registers, or registers spread
  over more than 20 um, is split into copies with the same enable and test
  enable, one at the centre of each group, sized to its load (SLVT ICGx2 to
  ICGx4), so that no buffer is needed below a leaf gate;
* the pin's net then carries only the root gate and two SLVT buffers, one
  for the ungated net's gates and one for its registers, and the root gate's
  own registers move to a copy of the root gate, so that four groups each
  get a tree of their own from the pin (``clock_tree_synthesis -clk_nets``);
  the drivers of those nets are held FIRM through the tree builder, which
  otherwise moved the top's root gate 90 um from its pin and copied it;
* at the top, the partitions' clock pins get a trunk of SLVT BUFx16f along
  the clock pin's row: a chain to a split point between the two quad
  columns, a branch to each column, and a chain to the engine;
* once the trees are built and timed, each group is brought to the mean
  arrival of the latest group by buffers ahead of its root, at the pin. A
  partition counts at its pin's arrival plus the middle of its view's
  shortest and longest clock-tree paths.

The trees are built of SLVT BUFx16f. On the engine's placement of 5921fad,
in scratch runs of the tree alone, the gated registers' mean arrival at the
slow corner was 359 ps with BUFx12 and RVT gates, 298 ps with LVT BUFx16f
and gates, 310 ps with LVT BUFx24, and 258 ps with SLVT BUFx16f and gates.
A larger clustering diameter (80 or 100 um) and clusters of 30 made it worse.

::

   [INFO FLW-0430] u_root_gate.u_icg beside the clock pin at 112.0 6.0 um
   [INFO FLW-0431] 299 leaf gates, 105 split into 625 more copies
   [INFO FLW-0432] 64 gates of mesh_clk behind clock_ungated_gates
   [INFO FLW-0432] 46 registers of mesh_clk behind clock_ungated_registers
   [INFO FLW-0432] 128 registers of u_root_gate.u_icg on a copy of it, 625 gates on it
   [INFO FLW-0435] clock_ungated_gates: mean 217.6 ps, 2 buffers ahead, now 258.7 (latest group 254.7)
   [INFO FLW-0435] clock_ungated_registers: mean 121.5 ps, 6 buffers ahead, now 244.4 (latest group 254.7)
   [INFO FLW-0435] u_root_gate.u_icg: mean 254.7 ps, 0 buffers ahead, now 254.7 (latest group 254.7)
   [INFO FLW-0435] u_root_gate_u_icg_registers: mean 175.9 ps, 4 buffers ahead, now 258.6 (latest group 254.7)

Partitions at the tree stage
----------------------------

Both partitions were built by ``make build/vrd_LEVEL/4_cts.odb`` on eight
threads with the flow of f9063f0, on the RTL of 7b12915 (the clock-gate
levels and the two fixes since the freeze) and, for the quad, the chain
budgets of 8723437. The figures before are the frozen RTL's tree stage with
the flow of 1aeacbd (run records ``engine-frozen`` and ``quad-frozen-grt``).
Insertion is from the partition's clock pin, driven by the SDC's BUFx4, at
the slow corner; setup at the slow and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion before (ps)
     - Insertion now (ps)
     - Setup / hold before (ps)
     - Setup / hold now (ps)
     - Cells, hold buffers, stage time now
   * - engine
     - 455.8 to 551.7, skew 95.9
     - 204.1 to 264.5, skew 60.4
     - -16.3 / +9.6
     - +2.5 / +9.7
     - 39,617; 5; 3 min
   * - quad
     - 541.7 to 673.5, skew 131.9
     - 228.9 to 313.4, skew 84.6
     - -85.7 / +2.0
     - -34.5 / +8.5
     - 66,807; 479; 18 min

.. image:: cts-groups-quad.png

The quad's clock cells (orange) stand among the logic at their registers.
Its skew of 84.6 ps is twice the 40 ps that the budget gives a partition;
the spread inside the gated group's tree of 625 gates and the matching in
whole buffers were not traced further. Its worst setup path after repair is
-34.5 ps. The engine after global route read +7.7 ps and -2.2 ps with no
overflow, and routed in four bounded passes to 183 violations in 31 minutes
(21,261, 4,958, 4,146 and 183).

The top on the partitions' tree views
-------------------------------------

The top was built by ``make build/vrd_cluster/4_cts.odb VIEWS=cts`` on the
views of those tree stages (``make cts-views``).

::

   [INFO FLW-0436] 1 partition clock pins at x 87.7 um on a trunk of 8 buffers so far
   [INFO FLW-0436] 2 partition clock pins at x 249.7 um on a trunk of 10 buffers so far
   [INFO FLW-0436] 2 partition clock pins at x 487.7 um on a trunk of 12 buffers so far
   [INFO FLW-0435] clock_trunk_7: mean 411.9 ps, 11 buffers ahead, now 637.1 (latest group 641.3)
   [INFO FLW-0435] clock_trunk_9: mean 641.2 ps, 0 buffers ahead, now 641.2 (latest group 641.3)
   [INFO FLW-0435] clock_trunk_11: mean 641.3 ps, 0 buffers ahead, now 641.3 (latest group 641.3)
   [INFO FLW-0435] clock_ungated_gates: mean 434.2 ps, 10 buffers ahead, now 639.4 (latest group 641.3)
   [INFO FLW-0435] u_region_gate.u_icg: mean 287.3 ps, 17 buffers ahead, now 635.4 (latest group 641.3)
   [INFO FLW-0416] 71 buffers ahead of the groups' roots

.. image:: cts-groups-cluster.png

The four quad pins come out within 0.3 ps of each other, about 390 ps after
the cluster's pin: 44 ps of the port's driving cell and the pin buffer, then
about 40 ps for each 75 to 90 um of trunk over the 490 um to the far quad
column on an M5 estimate. With the quad's registers 229 to 313 ps behind its
pin, the partitions' registers reach about 620 to 705 ps.

The top's own groups all start at the pin, and their trees cross the die:
the top's registers came out 535.2 to 887.7 ps at the slow corner (skew
352.4 ps) after the matching, which added 71 buffers at the pin. A second
version hung each part of a group on the trunk buffer nearest to it; the
tree builder stopped with a segmentation fault after "CTS-0179 No paths
found" for the ungated registers, with and without ``-delay_buffer_derate
0``, so it is not in the flow.

``make check-flat-timing CHECK_STAGE=4_cts`` on the three tree-stage
netlists with placement parasitics (8 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, final netlists
     - Tree stage now
     - Limit
   * - insertion, slow corner
     - 1,115.9 ps
     - 1,056.7 ps (``dbl_data[20]``, a top register near Q1)
     - 600 ps
   * - skew, slow corner
     - 314.2 ps
     - 578.4 ps (earliest ``u_reset.g_quad[0].stage_n``)
     - 100 ps
   * - setup, slow corner
     - -249.3 ps
     - -343.3 ps
     - met
   * - hold, fast corner
     - -116.4 ps
     - -157.1 ps
     - met

The top's tree stage itself ended at -255.8 ps setup (the enable of the root
gate's copy at the pin, which is clocked early) and -111.9 ps hold at the
fast corner (``u_quad3/cpu_req_valid[2]``) after 2,402 hold buffers.

Taps on the trunk (da1fe3e to 7fa33cb)
--------------------------------------

The top's own groups are now built at the pin and then moved onto the trunk
buffer nearest to their loads (``hang_on_trunk``), with the trunk buffers
kept out of the groups and no clock-net repair at the top; the group delays
are RVT BUFx2, after the gate behind an ICG root (7fa33cb). On the views of
f9063f0 the flat insertion at the tree stage fell from 1,056.7 ps to
571.4 ps, with skew 233.3 ps (da1fe3e).

Rebuilt on the merged source (0735661)
--------------------------------------

The source with both revisions (base revision, proven equal to the frozen
RTL in function) was built again on a new machine, from synthesis, with
``make cts-views`` and ``make build/vrd_cluster/4_cts.odb VIEWS=cts`` on
eight threads, flow of 7fa33cb. The top then had its five taps::

   [INFO FLW-0436] 2 partition clock pins at x 487.7 um on a trunk of 12 buffers so far
   [INFO FLW-0439] 164 gates of mesh_clk on 5 trunk taps
   [INFO FLW-0439] 24 registers of mesh_clk on 5 trunk taps
   [INFO FLW-0502] clock mesh_clk slow min 54.2 max 406.1 mean 219.2 skew 351.9 registers 2044
   [INFO FLW-0416] 200 buffers ahead of the groups' roots
   [INFO FLW-0502] clock mesh_clk slow min 296.6 max 581.5 mean 560.9 skew 284.9 registers 2044
   [INFO FLW-0505] 4_cts hold at the fast corner: -27.5 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion from its pin, slow (ps)
     - Setup / hold (ps)
     - Cells, SLVT
   * - engine
     - 204.5 to 277.3, skew 72.8
     - +7.8 / +9.5
     - 40,359, 14.3%
   * - quad
     - 201.0 to 278.6, skew 77.6
     - -26.8 (TNS -1.1 ns) / +9.3
     - 65,294, 18.2%
   * - top (own registers, from the cluster's pin)
     - 296.6 to 581.5, mean 560.9
     - -18.3 / -27.5 (TNS -3.1 ns)
     - 13,814, 5.7%

.. image:: base-tree-cluster.png

``make check-flat-timing CHECK_STAGE=4_cts`` on the three tree-stage
netlists with placement parasitics::

   MISS setup, hold, skew func_slow: setup -82.6 ps, hold -47.2 ps, mesh_clk insertion 583.1 ps and skew 271.6 ps over 35489 clock pins, 0 clock pins without a rising mesh_clk edge, 78 behind gates held shut by constants, 548 drivers without parasitics
   MISS hold, skew func_fast: setup 219.7 ps, hold -45.3 ps, mesh_clk insertion 365.6 ps and skew 163.3 ps over 35489 clock pins
   MISS hold, skew, unclocked registers shift_slow: setup 480.9 ps, hold -51.1 ps, mesh_clk insertion 548.8 ps and skew 185.4 ps over 219 clock pins, 35270 clock pins without a rising mesh_clk edge

The latest clock pin is the engine's table SRAM (583.1 ps) and the earliest
``u_quad0/g_link[2].u_link.spare_age_q[0]`` at 311.5 ps. The worst hold at
the fast corner is into that SRAM from ``u_engine/u_table.ring_data[34]``.
The spread of the early end was not traced in the flat session. In the
quad's tree-stage database, that register's clock comes through the spare
link's leaf gate ``_103179_`` (ICGx2, 3 pins on its output), three levels
of SLVT BUFx16f of the ``clock_ungated_gates`` group, the group's BUFx12
at the pin and one RVT BUFx2 of delay ahead of it, the path that the
matching brought to about 250 ps inside the quad. A flat arrival of
311.5 ps is less than the trunk's delay to a quad pin plus that, so the
flat session times this register on some other path, or its gate's
enable is seen as constant; which one is not known.

What this shows
---------------

The partitions' trees are less than half as deep as on the first pass and
need no delay chains, the trunk delivers the clock to the five partition
pins within a fraction of a picosecond, and with the top's groups on the
trunk taps the flat insertion meets its 600 ps at the tree stage (583.1 ps,
17 ps of margin before routing and extraction). Skew misses: each
partition's own spread (73 to 78 ps) is twice the budget's 40 ps, and a
few registers come out far early (311.5 ps in quad 0). The next steps are
the early outliers (trace ``spare_age_q`` in the quad), the partitions'
spread inside the gated group's tree, the trunk on M6 and a stronger
clock-pin driver within sign-off's x8, each judged at this stage.

Not checked
-----------

``make check-power CHECK_STAGE=4_cts`` on the rebuilt tree stages, with
placement parasitics::

   idle: standard cells 4.060 mW (sequential 0.407, combinational 0.884, clock 2.770, leakage in all 1.050), SRAMs 2.840 mW left out
   workload: standard cells 34.200 mW (sequential 5.500, combinational 10.800, clock 18.000, leakage in all 0.870), SRAMs 15.600 mW left out
   power (typical): idle 4.060 mW over workload 34.200 mW of standard cells = 11.9%, limit 15%: pass

The first pass read 12.5% on placement parasitics and 15.3% on its final
netlists, so this figure does not close the target. Port skew and the clock-pin
slew at the typical corner were not measured at this stage. Only the engine
was routed.
