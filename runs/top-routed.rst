The top routed on the partitions of ad9ebac and 35f5cef
=======================================================

The top of 47cfe53 was built with ``make cluster`` (eight threads) on the
routed views of the quad of ad9ebac and the engine of 35f5cef, the quad's
views taken before its ECO trial (the final stage of its detailed route).
It carries the tree of run record ``top-trunk-ends`` (groups on the ends of
the trunk's split, matching delay ahead of the top's gates), bounded leaf
clusters, and clock pins' nets without the tree builder's double spacing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +0.5
     - +10.0
     - clock sinks 310.1 to 605.2 ps at SS
   * - global route
     - +0.3
     - +10.0
     - no overflow
   * - detailed route
     -
     -
     - 29 passes to 0 violations (4,475, 532, 380, 13, ... 1, 1, 0)
   * - final stage, before the ECO stage
     - +4.6
     - +6.9
     - slew 360.3 ps at ``u_doorbell.taken_east/CLK``, 343.7 ps at
       ``place4517/A``, 328.3 ps at ``_08853_/Y``
   * - ECO stage, two rounds
     - +3.9
     - +3.6
     - round 1 split 5 clock nets (2 copies, 7 buffers) and repaired the 3
       slew pins, its router 824, 90, 81, 5, 1, 0; round 2 mended one hold
       endpoint (-4.0 ps), its router 8, 0
   * - final stage
     - +3.9
     - +3.6
     - 14,209 cells, SLVT 5.7%; clock sinks 289.7 to 606.6 ps at SS

The earlier route of this top (before the clock pins' nets lost their
double spacing) stopped two violations short, both ``ring_clk`` against
its neighbours ``ring_in_data[0]`` and ``ring_in_data[35]`` on M6 at the
die edge, one track apart. The slew at ``taken_east`` came from a leaf net
of the region gate's tree: one BUFx16f drove 12 flops over 272 um, from
x = 139 to 411 um along the central channel. The tree builder does not
cluster trees this small (CTS-0204 reports a fallback of size 4 and
diameter 452 for the 32-sink tree), so the bound of 16 sinks within 40 um
did not reach it, and the ECO stage mended it.

.. image:: top-routed-cluster.png

Sign-off
--------

The first sign-off of this top (ECO stage of 47cfe53) failed routing with
11,205 Min_Area markers on M2, 974 on M3 and 1,635 on M4, and 114 to 972
Corner_Spacing markers per layer, with the note "no wire has a patch:
extract_parasitics drops them". The ECO stage had extracted in its own
session before writing its database. With the extraction moved to a
separate OpenROAD on a copy (b2b8976), the stage gave the same timing
(setup +3.9 ps, hold +3.6 ps) and ``signoff run signoff/vrd_cluster.toml``
read routing, drc (the deck on 354 of the die's 1,769 windows) and lvs
clean. Its slack passes at every corner and mode, and so do
electrical, power, IR, gatesim, equiv, bench, coverage, mutants and the
SDC checks. clocks stays open on port skew::

   fail port_skew/func/SS/mesh_clk: 0.093842 ns (at most 0.05555), u_doorbell.taken_east$_DFF_P_/CLK at 0.5782, mean 0.4844; 2 of 134 port registers over

Two earlier sign-off runs of this top were stopped: one by the kernel for
memory beside CI, and one by hand.

The run's verdict was ``SIGNOFF FAIL vrd_cluster (not signed off): 24
passed; failed: routing, drc, lvs; open: clocks, levels``: routing, drc and
lvs failed only on their pending rows ("nothing fails under the pending
row"), which went. levels reads both partitions' reports as changed since,
because ``rtl/quad/vrd_quad_core.sv`` took the final revision's SGI change
after them (the base netlist is byte for byte the same).

On the quad's ECO database (9e45c3f)
------------------------------------

The quad's views were written again from its ECO database (run record
``quad-eco``): 13 of its port buffers are larger, so the top's first
extraction read -5.4 ps of setup where it had read +4.6 ps. The top's ECO
stage ran again from its detailed route, with the split of 9e45c3f: far
sinks of a net of the tree's upper levels go to a copy of the net's
driver, fed from the driver's input net, instead of a buffer behind the
driver. In a scratch STA session on the earlier final database,
``u_doorbell.taken_east`` came 122.7 ps after its leaf buffer's output,
through the long wire and the added BUFx16f. Three rounds (the last with
nothing to edit): setup +4.0 ps, hold +1.3 ps after the stage.

``signoff run signoff/vrd_cluster.toml``: ``SIGNOFF OPEN vrd_cluster (not
signed off): 28 passed; open: clocks, levels``. Routing, drc and lvs are
clean again, and slack passes at every corner and mode (setup +9.6 ps, hold
+1.3 ps at FF). Port skew at ``taken_east`` is gone; one register is left,
at the slow corner only::

   fail port_skew/func/SS/mesh_clk: 0.058565 ns (at most 0.05555), dbl_valid$_DFF_P_/CLK at 0.5431, mean 0.4846; 1 of 134 port registers over

``dbl_valid`` has a clock gate of its own (``_15929_``) 230 um from the
gate's leaf buffer, ``clkbuf_leaf_7_u_region_gate_u_icg_0``: 211.7 ps of
slew at the gate's clock pin and 89 ps from that buffer to the gate's
output, in the same scratch session on this database. The line gates come
next in slew, at 125 to 140 ps, on balanced nets whose registers are within
port skew. The ECO stage now also takes clock gates' clock pins over
``ECO_GATE_CLOCK_SLEW``, which the top sets to 150 ps. On this database a
scratch session with eco.tcl's procedures split that one net
(``clknet_leaf_7_u_region_gate_u_icg_0: 1 sinks over the limit go to
copies of its driver``). levels read the quad's report of its first sign-off
on the ECO database, which failed on stale pending rows only (run record
``quad-eco``).

That rerun (ECO stage of 4651bc8, three rounds) read setup +4.3 ps and
hold -50.0 ps in its second round after splitting the gate's net, repaired
and routed clean, and its third round read +4.3 ps and +3.0 ps with one
slew or capacitance violation left. The third round's ``repair_design``
then stopped the stage with ``RSZ-0074 Failed to build tree from global
routes for pin 'place3607/Y' and net 'net3606' ... found route to 1 pins,
expected 2``, the error that had stopped the quad's second attempt in its
third round too. Its cause in the incremental global route of a third
round was not found.

A rerun with two rounds (``ECO_ROUNDS=2``) ended its stage with setup
+4.3 ps and hold +3.0 ps, and sign-off (stopped once these had been read)
found the split worse than the miss it was meant to mend::

   fail slew/func/SS: 1 pins over; worst clkbuf_leaf_7_u_region_gate_u_icg_0_far1/A 0.3225 ns (at most 0.32)
   fail port_skew/func/SS/mesh_clk: 0.091775 ns (at most 0.05555), dbl_valid$_DFF_P_/CLK at 0.5766, mean 0.4848; 1 of 134 port registers over

The copy moved the 230 um wire to the upper tree net, where it is still
routed on the low layers, and ahead of the gate it adds the copy's delay to
the wire's. ``ECO_GATE_CLOCK_SLEW`` stays in ``flow/eco.tcl``, unset at
every level; the top's build goes back to the three-round ECO stage
without it, whose sign-off is the one above (58.6 ps at ``dbl_valid``). A
fix at the cause would put that gate beside its leaf buffer or give the
long clock wire the upper layers; neither was tried.
