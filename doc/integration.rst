Integration of the redistributor cluster
========================================

The server chip carries eight copies of ``vrd_cluster``, each serving sixteen
cores. A copy is one hard block of 606.336 x 281.472 um with its own clocks,
resets, event port, AXI master, doorbell output, register-ring node and scan
chains. The copies are identical. No pin or register tells a copy where it
sits on the chip, the four quads' ``quad_id`` ports are tied inside the top,
and the ``ID`` register reads the same value in every copy, so the chip tells
the clusters apart by the wiring of their ports alone.

This page collects what chip integration needs to place and connect the
cluster. Pins, message formats and registers are defined in "Interfaces of
the redistributor cluster" and the reasons for the budgets in "Redistributor
cluster specification" and "Timing constraints". Every figure here names the
document or run record it comes from. Figures measured at the tree stage use
placement parasitics and are estimates, and so are the port budgets, which
rest on the SRAMs' typical-only timing view. The routed figures are from the
databases of commit 9e45c3f (base revision), on which the engine and the quad
are signed off and the top is not (see "What is not signed off"). The RTL has
been repaired since. On the current source the engine is signed off again
(run record ``engine-repaired``, e2fb9c4), and the quad and the top are not
laid out to the end yet.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - outline
     - 606.336 x 281.472 um (2.15:1), at most 170,667 um2
     - ``doc/spec.rst`` (Floorplan), ``signoff/vrd_cluster.limits.toml``
   * - port-buffer strips
     - west 10.368 um, east 5.184 um, south 5.208 um, north 5.184 um
     - ``doc/spec.rst`` (Floorplan)
   * - signal routing
     - M1 to M7, and over a partition M7 only
     - ``flow/cluster/config.mk``, ``doc/spec.rst`` (Top routing)
   * - power routing
     - M8 and M9, supply pins on the M9 straps
     - ``flow/cluster/pdn.tcl``
   * - pin layers
     - M4 and M6 on the west and east edges, M5 on the north and south edges
     - ``flow/cluster/config.mk``, ``flow/cluster/floorplan.tcl``

The outline is a whole number of M5 track pitches (0.048 um) wide and of the
common M4 and M6 pitch (0.192 um) high. Every pin except the two clocks has a
``BUFx4_ASAP7_75t_R`` port buffer in the strip along its edge, fixed as near
the pin as the rows allow, and the clocks get their first buffer from the
tree (``flow/cluster/floorplan.tcl``). The cluster uses M8 and M9 for its own
power mesh, and nothing in the repository sets aside room for chip wires over
the block.

Pins
----

The cluster has 2,061 signal pins, 974 inputs and 1,087 outputs, counted from
the port list of ``rtl/cluster/vrd_cluster.sv``. Their edges come from
``flow/cluster/floorplan.tcl`` and "Top-level pins" in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 20 12

   * - Interface
     - Pins
     - Width
     - Edge
     - Clock
   * - clocks
     - ``mesh_clk``, ``ring_clk``
     - 2
     - west
     -
   * - resets
     - ``mesh_rst_n``, ``ring_rst_n``
     - 2
     - west
     - asynchronous
   * - CPU links
     - ``cpu_off_valid``, ``cpu_off_ready``, ``cpu_off_data``,
       ``cpu_req_valid``, ``cpu_req_ready``, ``cpu_req_data``
     - 1,152
     - north (cores 0 to 7), south (cores 8 to 15)
     - ``mesh_clk``
   * - event port
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - 66
     - west
     - ``mesh_clk``
   * - memory
     - ``axi_*`` (AXI4 master, 256-bit data, 48-bit address, 4-bit IDs)
     - 698
     - west, beside the engine
     - ``mesh_clk``
   * - doorbells
     - ``dbl_valid``, ``dbl_ready``, ``dbl_data[31:0]``
     - 34
     - east, north half
     - ``mesh_clk``
   * - register ring in
     - ``ring_in_valid``, ``ring_in_data[39:0]``
     - 41
     - west
     - ``ring_clk``
   * - register ring out
     - ``ring_out_valid``, ``ring_out_data[39:0]``
     - 41
     - east, north half
     - ``ring_clk``
   * - test
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 25
     - west
     - ``mesh_clk``, chain 11 ``ring_clk``

Core n's link uses bits 34n + 33 to 34n of each data bus. Its pins are placed
within 2 um of the span of its quad's own link pins, so the cores' links
leave the block in core order from west to east, quads 0 and 1 along the
north edge and quads 2 and 3 along the south edge. The AXI pins take the
west edge beside the engine in the south part of the west column, and the
event, ring-in, clock, reset and scan pins the rest of the west edge above
it. The doorbell and ring-out pins are on the east edge between the northern
quads' row and the north strip.

Timing budgets at the pins
--------------------------

Each budget is the time allowed outside the cluster, as a maximum input or
output delay. The inside figures are what the specification leaves for the
cluster's own wire and logic.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 12 14 12

   * - Interface
     - Pins
     - Clock
     - func, outside
     - func, inside about
     - shift, outside
   * - CPU links
     - ``cpu_*``
     - ``mesh_clk``
     - 555 ps
     - 470 ps
     - 4,000 ps
   * - event port
     - ``evt_*``
     - ``mesh_clk``
     - 500 ps
     - 520 ps
     - 4,000 ps
   * - memory
     - ``axi_*``
     - ``mesh_clk``
     - 445 ps
     - 575 ps
     - 4,000 ps
   * - doorbells
     - ``dbl_*``
     - ``mesh_clk``
     - 445 ps
     - 575 ps
     - 4,000 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 5.9 ns
     - 4,000 ps
   * - scan, chains 0 to 10
     - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``mesh_clk``
     - 100 ps (nominal)
     -
     - 4,000 ps
   * - scan, chain 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 100 ps (nominal)
     -
     - 4,000 ps
   * - resets
     - ``mesh_rst_n``, ``ring_rst_n``
     - none
     - at most 1,000 ps to the synchroniser, no hold check
     -
     - same

The outside figures are set in ``constraints/vrd_cluster.sdc`` and derived in
``doc/constraints.rst``. The functional ones for the CPU links, event port,
memory, doorbells and ring are the specification's limits, held in
``signoff/vrd_cluster.limits.toml`` so that sign-off fails an SDC that
loosens them, and the shift budget of 4 ns on every pin is held there too.
The scan pins carry nothing in func and get a nominal 100 ps there, which
``signoff/vrd_cluster.toml`` holds as the project's own figure. The inside
figures are from "Timing budgets" in ``doc/spec.rst``.

The budgets count from the mean clock arrival at the cluster's registers, not
from the edge at the ``mesh_clk`` pin. After the tree the SDC takes each
budget against the register nearest the mean arrival (``at_mean_arrival``
from the sign-off kit), so the chip's registers on the far side of a pin must
be clocked at the cluster's mean arrival. Sign-off's ``clocks`` check holds
the registers on port paths within 55.6 ps of that mean (5% of the period,
the bar quoted in ``signoff/pending``).

Other settings of the pin timing, all from ``doc/constraints.rst``:

* Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``,
  and every output sees 10 fF.
* The minimum input and output delay is 0 on every pin. Inputs are checked
  for hold as if they change at the mean clock arrival, and outputs are held
  only until then, so any hold margin beyond that is the chip's.
* Clock uncertainty is 30 ps for setup and 8 ps for hold, with derates of
  0.95 and 1.05 on cells and nets.
* Setup is checked at the slow corner (SS, 0.63 V, 100 C), hold at the slow
  and fast corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - What it clocks
   * - ``mesh_clk``
     - 1,111 ps (900 MHz)
     - 10,000 ps
     - the quads, the engine, the top logic and the mesh half of the ring node
   * - ``ring_clk``
     - 10,000 ps (100 MHz)
     - 10,000 ps
     - the ring side of the ring node and scan chain 11

The periods are from ``constraints/vrd_cluster.sdc``. The two clocks are
asynchronous in every mode and no clock groups are declared. The crossings
inside the ring node are bounded by ``set_max_delay 1000`` to the first stage
of each synchroniser and from the ring FIFOs' storage, as described under
"Exceptions" in ``doc/constraints.rst``. The chip needs no relation between
the two clocks.

``mesh_clk`` is distributed from the west pin along a trunk of SLVT BUFx16f
in the central channel to the five partitions' clock pins. Each partition
has a root gate beside its clock pin and one level of leaf gates, and the
top's own registers hang on the trunk buffer nearest them (``doc/spec.rst``,
Clocking). ``ring_clk`` has its own small tree to the ring-side flops.

Clock budget
~~~~~~~~~~~~

The clock plan budgets the slow corner, flat through the hierarchy, from the
``mesh_clk`` pin to a register's clock pin (``doc/spec.rst``, Budget).

.. list-table::
   :header-rows: 1

   * - Segment
     - ps
   * - entry buffer and trunk to the split point in the central channel
     - 100
   * - trunk branches to the five partition clock pins and the top's groups
     - 100
   * - partition clock pin to root gate output
     - 50
   * - root gate to leaf gates
     - 130
   * - leaf gate and its net
     - 50
   * - routing and extraction margin
     - 70
   * - insertion delay, target (limit 600)
     - 500
   * - flat skew, budget (limit 100), of it 40 within a partition
     - 95

Measured latency
~~~~~~~~~~~~~~~~

The figures are from the routed and extracted databases of 9e45c3f: the
quad and the engine as signed off, the top after its ECO stage, timed flat on
sign-off's netlists and SPEF of all three levels (``make check-flat-timing
NETLIST_SOURCE=signoff``).

.. list-table::
   :header-rows: 1
   :widths: 28 28 24 20

   * - Figure
     - Value
     - Conditions
     - Run record, commit
   * - insertion to the latest register, slow corner
     - 580.8 ps
     - flat, extracted
     - ``runs/top-routed.rst``, 9e45c3f
   * - flat skew
     - 113.6 ps at the slow corner, 118.4 ps at the fast one, against
       100 ps
     - flat, extracted
     - ``runs/top-routed.rst``, 9e45c3f
   * - quad registers from the quad's pin, slow corner
     - 174.8 to 263.3 ps, skew 88.5 ps
     - the quad alone, extracted, signed off
     - ``runs/quad-eco.rst``, 9e45c3f
   * - engine registers from the engine's pin, slow corner
     - 193.6 to 262.2 ps, skew 68.6 ps
     - the engine alone, extracted, signed off
     - ``runs/engine-signoff.rst``, flow 35f5cef
   * - top's port registers, slow corner
     - mean 484.6 ps, latest 543.1 ps (``dbl_valid``)
     - top's sign-off over the partitions' views
     - ``runs/top-routed.rst``, 9e45c3f
   * - ``ring_clk`` registers
     - 213.4 to 244.5 ps, slow corner
     - top's final stage of the first pass, extracted, older clock
       distribution
     - ``runs/top-frozen-route.rst``, c4016db

For planning the chip's clock, the cluster presents one ``mesh_clk`` sink
whose latest register sits 580.8 ps behind the pin at the slow corner,
against the plan's limit of 600 ps. The flat mean arrival, which the pin
budgets count from, is not recorded in any run, and no timing model of the
whole cluster exists. The ``ring_clk`` latency of the current clock
distribution has not been measured.

Clock gating, idle and wake
---------------------------

The cluster gates its own clocks and has no idle, clock-request or
power-down pin. The chip keeps both clocks running, and the cluster's gates
close when there is no work. No document describes stopping a clock from
outside. Every clock-gate enable includes the synchronised reset, so a reset
reaches every flop of an idle cluster, and every gate's test enable is
``scan_en``, so all gates stand open during shift.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Root gate
     - Opens for
   * - quad
     - ``u_root_gate``
     - reset, a link head, an event push, a line hit or a response in the
       input registers, credits to return, a busy core, or the scan, clean
       or response path at work
   * - engine
     - ``u_root_gate``
     - reset, a wake from its event queue, table, switch or AXI inputs, or
       work in flight
   * - top
     - ``u_region_gate``
     - reset, busy router, switch, responses, line bus, doorbells, table or
       registers, a ring request, or a pulse from the engine

The enables are read from ``rtl/quad/vrd_quad.sv``,
``rtl/engine/vrd_engine.sv`` and ``rtl/cluster/vrd_cluster.sv``. A few
hundred flops stay on the ungated net: the input and link registers behind
their own valid gates, the reset synchronisers and pipeline, the wake logic
and the mesh half of the ring crossing (``doc/spec.rst``, Clock gating).
An input that arrives at an idle partition lands in such a register, and its
registered valid opens the root gate for the next cycle. The cycle tables of
the specification already count that cycle (finding C6 in
``doc/design_review.rst``), so the bounds at the pins include the wake. A
ring request wakes the top the same way, because the mesh half of the
crossing stays on the ungated trunk.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Figure
     - Target
     - Measured
     - Run record
   * - flops behind a clock gate
     - at least 90%
     - quad 99.3%, engine 99.8%, top 98.0% (synthesised netlists after the
       gate change)
     - ``runs/clock-depth.rst``
   * - idle over full-load power of the standard cells, typical corner
     - at most 15%
     - 15.2% on the extracted final databases (idle 4.92 mW over 32.3 mW,
       3.53 mW of the idle in the clock), missed
     - ``signoff/pending`` (check-power), 9e45c3f

The idle figure is measured on the bench's ``+test=idle`` run, with
residency steady and no events. The SRAMs draw 2.84 mW in idle and 15.6 mW
under the workload at the tree stage, and are left out of the ratio
(``runs/clock-groups.rst``).

Resets
------

Each clock domain has its own active-low reset, asynchronous at the pin and
synchronised inside by a two-flop ``vrd_sync`` in ``u_reset``
(``rtl/cluster/vrd_cluster_reset.sv``). The partitions see a synchronous
reset from the top's pipeline, one flop per partition, kept apart in
synthesis because each drives its own partition. ASAP7 scan flops have no
reset pin, so every reset inside is synchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Domain
     - What it resets
   * - ``mesh_rst_n``
     - ``mesh_clk``
     - Every queue, the residency map, line summaries and offers, the
       doorbell vector, the counters, any switch in progress, and in the
       final revision every core's SGIs. The line SRAMs keep their contents,
       and no core is resident afterwards.
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring side of the ring node. The mesh side keeps its registers,
       and requests in flight either way are dropped without a response.
   * - either
     - both
     - Both halves of each ring FIFO are held, and released together once
       both pointer pairs are zero.

The table is a summary of "Resets" in the interface document. After
``mesh_rst_n`` rises, the mesh domain comes back in this order, counted in
``mesh_clk`` cycles from the pin (interface document, Resets).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles after the pin rises
   * - reset released at the engine, after the synchroniser and pipeline
     - 3 to 6
   * - engine writes zero to all 256 vPE table entries, one a cycle, and
       raises ``ctl_tbl_req_ready``
     - 257 after its own release
   * - quads and top logic released
     - about two after the clear
   * - ``evt_ready`` and ``cpu_req_ready`` can rise again
     - about 265

An asserted reset takes effect within four cycles of its own clock. While a
domain is in reset, and for the length of the table clear, every ready
behind it is low and every valid output is low, and the ring node answers
requests for the mesh side with an error. The first access after the
release is served normally. A ring request can still get an error for up to
eight ring cycles after ``evt_ready`` rises, while the ring side learns that the
mesh side is up.

The chip must keep to these rules:

* Each clock runs while its reset is held, and each reset is held low for at
  least three cycles of its own clock (interface document, Conventions).
  ``mesh_clk`` keeps running through the table clear.
* The two resets are independent, and either may be asserted alone.
* The AXI interconnect port of each cluster is reset with that cluster's
  ``mesh_rst_n`` (below).
* After a mesh reset, software loads the vPE table again over the ring and
  restores the pending bits, and in the final revision the SGI beats, of
  every vPE that was resident or switching.

The reset pins are bounded at 1,000 ps to their synchronisers with no hold
check (``constraints/vrd_cluster.sdc``), so they may be driven from any
domain as long as each reset is held low for at least three cycles of its own
clock while that clock runs (interface document, Conventions). In shift the synchronisers' first stages take their scan inputs and
the resets reach no register (``signoff/vrd_cluster.toml``).

AXI interconnect reset
~~~~~~~~~~~~~~~~~~~~~~

A mesh reset abandons every AXI transaction and drops the cluster's AXI
valids and readies. The interconnect port that the cluster's AXI
master connects to must therefore be reset with ``mesh_rst_n``, so that no
read data or write response of a transaction issued before the reset
reaches the cluster after it. Without that, a switch that starts right after
the reset could take an older switch's beats or write responses under the
same ID (finding V9 in ``doc/design_review.rst``). Whether a write that was
in flight at the reset reached memory is not defined, and software restores
the affected beats. The rule is stated under "Memory" in the interface
document and under "Resets" in the specification.

The other AXI rules are those of the interface document. Responses of one
ID return in order, all transfers are 32-byte ``INCR`` bursts with no
exclusive or locked access, and any response other than OKAY is counted in
``AXI_ERRORS`` and its data used as it is.

Register ring
-------------

The ring node joins the cluster to the chip's register ring. Requests enter
on ``ring_in_*`` at the west edge and responses leave on ``ring_out_*`` at the
east edge, both on ``ring_clk`` with a 4 ns budget outside. The node is an
end point and forwards nothing. Every request of kind 1 or 2 gets exactly
one response, in order, and the request format has no field for a cluster
number, so the chip's ring must deliver to each cluster only the requests
meant for it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 39:38
     - 1 read, 2 write (0 and 3 get no response)
     - 1 read data, 2 write done, 3 error
   * - 37:32
     - register address
     - register address
   * - 31:0
     - write data
     - read data, zero for write done and error

The ring has no ready, so a ring master keeps at most four requests
outstanding, which is the depth of each Gray-coded asynchronous FIFO in the
node. The registers (``ID`` at 0x00, ``STATUS``, the three error counters and
the vPE table window at 0x08 to 0x0B) are listed under "Register ring" in
the interface document. ``ID`` reads 0x5652_4400 in the base revision and
0x5652_4401 in the final one.

Scan
----

Every flop is swapped to an ``SDFH`` scan flop after the floorplan, and the
chains are stitched by location after global placement
(``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``). There are 12 chains, and
no chain mixes clocks. The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``SIGNOFF_MODE``
     - ``mesh_clk``
     - ``ring_clk``
     - ``scan_en``
   * - func
     - ``func``
     - 1,111 ps
     - 10,000 ps
     - 0
   * - shift
     - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1

The modes are those of ``doc/constraints.rst``. ``scan_en`` must be held low
in functional operation. Raised, it selects the scan inputs of every flop and
opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops of
     - Clock
   * - 0, 1
     - ``u_quad0``
     - ``mesh_clk``
   * - 2, 3
     - ``u_quad1``
     - ``mesh_clk``
   * - 4, 5
     - ``u_quad2``
     - ``mesh_clk``
   * - 6, 7
     - ``u_quad3``
     - ``mesh_clk``
   * - 8, 9
     - ``u_engine``
     - ``mesh_clk``
   * - 10
     - top, mesh domain
     - ``mesh_clk``
   * - 11
     - top, ring domain
     - ``ring_clk``

The chain order is from the instances in ``rtl/cluster/vrd_cluster.sv`` and
"Top-level port budgets" in ``doc/constraints.rst``. Within a level the
stitch splits the flops of each clock domain into equal chains by x. A
synchroniser's first stage is always followed by its own second stage, so no
chain ends on it.

On the first pass's final databases (frozen RTL, c4016db) the 12 chains held
308 to 3,457 flops, 35,738 in all, and all 12 shifted intact
(``make check-scan``, ``doc/status.rst``). The longest chain sets the number
of shift cycles. The lengths of each chain on the current source are not
recorded. For scale, the synthesised netlists hold 6,914 flops per quad,
5,735 in the engine and 2,347 in the top (``runs/clock-depth.rst``).

To shift, hold ``scan_en`` high and run both clocks at 10 ns. Inputs are
applied and outputs sampled with 4 ns outside on every scan pin. The
project's check (``scripts/scan_tb.v``) drives both clocks from one source.
Every ``SDFH`` stage inverts, because the cell has only a QN output, so a
chain of odd length delivers its pattern inverted at ``scan_out``. Only the
func and shift modes are defined and timed. The repository has no capture
mode and no test patterns.

Two open items touch shift. The scan enable's slew misses at the SE pins of
split clock gates in the engine (548 ps against 320 ps, run record
``base-route-engine``) and of a cloned gate in the top (564.5 ps, run record
``top-frozen-route``). In the shift mode the timer disables the clock gate's
arc under ``scan_en`` = 1, so the project's flat check sees no clock edge at
35,270 clock pins and shift timing at the gated flops is not measured
(``runs/clock-groups.rst``, ``doc/status.rst``).

Power
-----

The cluster has a single supply, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the top's grid, and the chip's package bumps land on them. The
partitions carry their own M1 to M6 grid with supply pins on M6, which the
top reaches from M7 (``flow/pdn.tcl``, ``flow/cluster/pdn.tcl``).

.. list-table:: The top's grid (``flow/cluster/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2 rails
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - 0.544
     - 0.256
     - 10.8
     - 2.0
   * - M8
     - 1.6
     - 1.6
     - 21.6
     - 5.0
   * - M9
     - 1.6
     - 1.6
     - 21.6
     - 5.0

The M6 to M7 vias and the M8 to M9 vias are drawn with a cut pitch of 0.078
and 0.114 um, because the grid generator's own via arrays break the deck's
V6 spacing and the wide-wire rules. The partitions' halos are 2 um.

Sign-off feeds the top from 72 ``VDD`` and 72 ``VSS`` points on the M9
straps, a bump every 50 um in x and y from 25 um, with ``VSS`` 25 um east of
``VDD`` and each point on the nearest strap of its net
(``signoff/vrd_cluster.toml``, written by ``flow/power_sources.tcl``). The
IR results below hold for that bump map, so the chip's bumps over each
cluster should be at least as dense.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 20 14 36 30

   * - Level
     - Limit
     - Measured
     - Source
   * - quad
     - 1%
     - passes (first pass)
     - ``signoff/vrd_quad.limits.toml``, ``runs/quad-frozen-route.rst``
   * - engine
     - 1%
     - passes (new clock distribution)
     - ``signoff/vrd_engine.limits.toml``, ``runs/base-route-engine.rst``
   * - top
     - 2%
     - passes (first pass)
     - ``signoff/vrd_cluster.limits.toml``, ``runs/top-frozen-route.rst``
   * - cluster
     - 3%
     -
     - ``doc/spec.rst`` (Power)

The 3% limit is shared because the drops of the levels add, 1% inside a
partition and 2% in the top (``doc/spec.rst``). The run records give pass or
fail only, and no drop in millivolts is recorded. The analysis starts at the
bumps, so any drop in the package and the chip's grid ahead of them is
outside the cluster's 3% and is the chip's to budget.

The analysis uses the specification's macro powers, 6.4 mW per quad and
2.5 mW for the engine, 28.1 mW for the cluster (``doc/spec.rst``, Power). On
the workload, sign-off's power check read 9.37 mW at the top on the first
pass (``runs/top-frozen-route.rst``) and 7.60 mW for the engine on the new
clock distribution (``runs/base-route-engine.rst``). At the tree stage the
whole cluster's standard cells drew 34.2 mW and its SRAMs 15.6 mW at the
typical corner (``runs/clock-groups.rst``, placement parasitics, an
estimate).

Base and final revisions
------------------------

Both revisions are built from one source through ``REVISION``, and the
chip may receive either. The final revision adds direct injection of
virtual SGIs. Its outline, pins and partition ports are meant to stay those
of the base (``doc/spec.rst``, Final revision), and the base's pins already
carry the SGI traffic (event kind 3). Both partitions of the final revision
have been placed in the base outlines with the base's die and pins (run
record ``final-placed``), and the top of the final revision has not been
built.

.. list-table::
   :header-rows: 1
   :widths: 22 32 32 14

   * - Item
     - ``base``
     - ``final``
     - Source
   * - build
     - default
     - ``make REVISION=final`` (define ``VRD_REVISION_FINAL``)
     - ``doc/spec.rst``
   * - ``ID`` register
     - 0x5652_4400
     - 0x5652_4401
     - ``doc/interface.rst``
   * - event kind 3 (SGI)
     - dropped and counted in ``RANGE_DROPS``
     - taken when INTID < 16 and the operation is 0 to 2
     - ``doc/interface.rst``
   * - offers
     - vLPIs only, and a core must not acknowledge an INTID below 16
     - vLPIs and SGIs 0 to 15
     - ``doc/interface.rst``
   * - memory per switch at 32 lines
     - 36 beats read, 4 written
     - one more each way, the SGI save beat at offset 0x900 of the vPE area
     - ``doc/spec.rst``
   * - largest ``switch_cycles`` over the 12 runs
     - 110, against 150
     - 115, checked against 116
     - ``runs/sgi-final-bench.rst``
   * - cells synthesised
     - quad 56,961, engine 38,009, top 9,841
     - quad 61,354, engine 48,884, top 9,885
     - ``doc/spec.rst`` (Size)
   * - utilization in the freeze outlines
     - quad 49.7%, engine 52.3% placed (the engine over its 52%)
     - quad 54%, engine 62% placed
     - ``signoff/pending`` (check-utilization), ``runs/final-placed.rst``
   * - placement and sign-off
     - every level routed; engine and quad signed off, top open (9e45c3f)
     - engine routed (setup -86.0 ps), quad globally routed (setup
       -30.0 ps), top not built
     - ``README.md``

The final engine places at 62% in the base outline, against the 52% target,
and misses setup there, so the promise of an unchanged outline is not yet
shown for the engine.

On the final revision software writes a vPE's SGI beat only after a mesh
reset or before the vPE first becomes resident, and restores the SGI beats
with the pending bits after a mesh reset.

The final revision also moves signals that the base leaves constant. The
base's sign-off lists
``evt_data[35:34]`` as unread and the engine's ``axi_awaddr[8]`` as constant
(``signoff/vrd_cluster.toml``, ``signoff/vrd_engine.toml``), while the final
revision reads the SGI operation and writes the beat at 0x900, so those lists
and any timing view built from them belong to the base revision.

Views for the chip
------------------

``make cluster`` builds the cluster's GDS. No abstract, timing model,
netlist, SDC or SPEF of the whole cluster is built, so integration has the
outline, pin edges and layers above and the constraints in
``constraints/vrd_cluster.sdc``. The partitions' views, which the top
reads, are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - What the flow writes for the quad and the engine
   * - LEF
     - abstract of the routed database
   * - Liberty
     - one timing model each for the slow, typical and fast corners, each
       written in a session of its own from the routed database and its
       SPEF, in the func mode
   * - netlist
     - the routed netlist without fill and tap cells
   * - SDC
     - the func mode only, written from the routed database without its SPEF
   * - SPEF
     - one extraction of the routed database, linked under the names of the
       three corners

The last GDS of the cluster came from the base revision of 9e45c3f (top
after its ECO stage, ``runs/top-routed.rst``).

What is not signed off
----------------------

Only ``SIGNOFF PASS`` from ``signoff run`` counts. On the databases of
9e45c3f the engine (29 passed, ``runs/engine-signoff.rst``) and the quad (28
passed, ``runs/quad-eco.rst``) have it, and the top does not. The RTL has
been repaired since. On the current source the engine has it again (28
passed, ``runs/engine-repaired.rst``), and the quad and the top must be laid
out and signed off again.
The open items below are those of ``README.md`` (Status) and
``signoff/pending``, by level.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Open
   * - whole cluster
     - Flat skew 113.6 ps (slow) and 118.4 ps (fast) against 100 ps, setup
       -31.3 ps at the slow corner on an input path into a quad's link, hold
       +0.9 ps. Idle over full-load power 15.2% against 15%.
   * - top
     - ``SIGNOFF OPEN``, 28 passed: port skew 58.6 ps against 55.6 ps at the
       slow corner at ``dbl_valid``, and levels, which read the quad's report
       of an earlier run (``runs/top-routed.rst``).
   * - engine
     - Utilization 52.3% against 52% (``signoff/pending``). Its tree's own
       skew (68.6 ps) is over the clock plan's 40 ps budget, which sign-off
       does not judge.
   * - quad
     - Signed off. Its tree's own skew (88.5 ps) is over the clock plan's
       40 ps budget.
   * - final revision
     - Placed in the base outlines with the base's die and pins (run record
       ``final-placed``). The final quad is globally routed with setup
       -30.0 ps and not routed in detail (run record ``final-quad-route``);
       the final engine is routed with setup (-86.0 ps) and clocks open, and
       its mutant draw passes (run record ``final-engine-mutants``). The
       final top is not built.
   * - release
     - The cluster's hand-off views and release 1.0.

This page was written from the documents, constraints, flow scripts,
sign-off configuration, run records and RTL named above. No flow or
sign-off run was made for it.
