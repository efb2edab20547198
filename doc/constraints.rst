Timing constraints
==================

Each level of the cluster has one SDC file in ``constraints/``:
``vrd_cluster.sdc`` for the top, ``vrd_quad.sdc`` and ``vrd_engine.sdc`` for the
hardened partitions. The same file serves both sign-off modes and the flow.
It is arranged by clock and then by interface, and every figure in it is
derived below. ASAP7's Liberty works in ps and fF, so every number in the SDC
files is in those units.

Modes
-----

Sign-off times every level in two modes and sets ``SIGNOFF_MODE`` to the mode's
name. The flow sets it to ``func`` for every stage (``flow/constraints.tcl``),
so placement, the clock tree and routing repair the functional mode with
``scan_en`` at 0. The scan hops between flops are still checked for hold
there, because the ``SDFH`` flop checks SI for hold whatever SE is. In shift
the flops behind a clock gate see no clock in OpenSTA, so func is where those
hops are timed. Without the variable the file gives a merged mode, in which
``scan_en`` is left free. No stage uses it.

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
     - 0 by case analysis
   * - shift
     - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1 by case analysis
   * - merged
     - unset
     - 1,111 ps
     - 10,000 ps
     - free, timed as a port

Any other value of ``SIGNOFF_MODE`` stops the file with an error. ``ring_clk``
exists only at the top. The two clocks are asynchronous in every mode. No clock
groups are declared, and the paths between them are bounded as described under
Exceptions.

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Before the clock tree this
is the ideal clock edge. The flow must therefore source the SDC again between
clock tree synthesis and timing repair, with ``::clock_tree_built`` set to 1.
The file then propagates every clock and takes each budget against the
register nearest the mean arrival. Each port gets exactly one input or output
delay for ``-max`` and one for ``-min``, so sourcing the file again replaces
them cleanly.

Timing views of a partition are written with ``VRD_VIEW_SDC=1`` in the
environment. The partition's clock port then has no driving cell, because
``write_timing_model`` would add that driver's delay (about 25 ps) to every
arc of the view and hide hold at the top.

Settings common to every level
------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - clock uncertainty
     - 30 ps setup, 8 ps hold, on every clock
   * - on-chip variation
     - derates of 0.95 early and 1.05 late on cell and net delays
   * - SRAMs (``fakeram*``)
     - 0.90 early and 1.10 late on cell delays, because they have only a
       typical view
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input, clocks included
   * - output load
     - 10 fF on every output
   * - minimum port delay
     - 0 on every input and output

No maximum transition, capacitance or fanout is set, since the specification
sets none, and the Liberty limits apply. The SRAM derate appears only in the
partitions, because the top contains no SRAM instance.

Top-level port budgets
----------------------

These are the specification's budgets. Each is the time taken outside the
cluster, as a maximum input or output delay.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - CPU links
     - ``cpu_*``
     - ``mesh_clk``
     - 555 ps
     - 4,000 ps
   * - event port
     - ``evt_*``
     - ``mesh_clk``
     - 500 ps
     - 4,000 ps
   * - AXI
     - ``axi_*``
     - ``mesh_clk``
     - 445 ps
     - 4,000 ps
   * - doorbell
     - ``dbl_*``
     - ``mesh_clk``
     - 445 ps
     - 4,000 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
   * - scan, chains 0 to 10, and ``scan_en``
     - ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``
     - ``mesh_clk``
     - 100 ps
     - 4,000 ps
   * - scan, chain 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 100 ps
     - 4,000 ps

The specification gives the scan pins a budget in shift only. They carry
nothing in func, but sign-off wants every port timed against a budget above
zero, so they get a nominal 100 ps outside there, which the configuration
holds as the project's own limit. Chains 0 to 9 belong to the partitions (two for each
quad in order, then two for the engine). Chain 10 is the top's mesh-domain
chain and chain 11 its ring-domain chain, so no chain mixes clocks.

Partition port budgets
----------------------

Every partition port is registered inside the partition, so a path across a
boundary runs from a register in one partition to a register in the other,
or to the top's own logic. The cycle less the register overheads is split
between the sending partition, the top, and the receiving partition.

The overheads come from the slow-corner Liberty (SS, 0.63 V, 100 C, RVT) with
the 5% late derate. The scan flop is used because every flop becomes one.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``SDFHx1`` clock to output
     - 82
   * - ``SDFHx1`` setup
     - 30 to 42
   * - ``BUFx4`` driving 2.5 to 5.5 fF
     - 37 to 49
   * - setup uncertainty
     - 30

A crossing between two partitions then has 1,111 - 30 = 1,081 ps from the
launching clock edge to the capturing register's setup check. We give each
partition 300 ps, which is the clock to output and about 218 ps of buffers and
wire on the sending side, or about 260 ps of wire and buffers and the setup
on the receiving side. The top keeps 1,081 - 2 x 300 = 481 ps. That covers the
longest boundary net (the engine's line bus to the west edge of quad 0, about
120 um), the line-bus steering, and up to 100 ps of skew between the two
partitions' registers. A partition port's delay is the time outside it:

::

   1,111 - 30 - 300 = 781 ps

For the CPU links the outside of the cluster takes 555 ps. The top adds its
port buffer with the wire through the 5 um strip, which we allow 60 ps (a
``BUFx4`` and under 10 um of wire are about 40 to 50 ps). The partition's own
driving cell stands for that port buffer. The quad's link ports therefore get
555 + 60 = 615 ps outside and keep 1,081 - 615 = 466 ps inside, so the link
registers sit just behind the quad's north edge. The AXI pins reach the engine
in the same way, with 445 + 60 = 505 ps outside and 576 ps inside.

The quad's event, line and response chains are the exception. The register
that takes an event, a line or a response also drives the chain's output on
the far edge and the four cores, so it stands near the middle of the quad,
and neither side of it can be 300 ps. Each chain port keeps 450 ps inside
(631 ps outside). Between two quads on a chain that leaves
1,081 - 2 x 450 = 181 ps for the 12 um channel and the skew, and from the
engine's line outputs (300 ps inside the engine) 331 ps for its 120 um to
quad 0. With 300 ps on both sides, the placed quad of 5921fad missed by
326 ps with ideal clocks, on a line output whose buffers turned north and
south to the cores before they reached the east edge.

In shift every path has 10,000 - 30 = 9,970 ps. Each partition port keeps
3,000 ps inside, so its delay is 6,970 ps. Behind a top pin that leaves the top
6,970 - 4,000 = 2,970 ps, and between two partitions 9,970 - 6,000 = 3,970 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Edge
     - func delay
     - func inside
     - shift delay
   * - quad
     - ``cpu_*``
     - north
     - 615 ps
     - 466 ps
     - 6,970 ps
   * - quad
     - ``west_*``, ``east_*``
     - west, east
     - 631 ps
     - 450 ps
     - 6,970 ps
   * - quad
     - ``mesh_rst_n``, ``quad_id``, ``scan_*``
     - channel
     - 781 ps
     - 300 ps
     - 6,970 ps
   * - engine
     - ``axi_*``
     - west
     - 505 ps
     - 576 ps
     - 6,970 ps
   * - engine
     - ``line_*``, ``rsp_*``
     - east
     - 781 ps
     - 300 ps
     - 6,970 ps
   * - engine
     - ``ctl_*``, ``mesh_rst_n``, ``scan_*``
     - north
     - 781 ps
     - 300 ps
     - 6,970 ps

Input and output delays are the same because every port is registered on the
partition side. ``mesh_rst_n`` of a partition comes from the top's reset
pipeline and is synchronous, so it is timed like any other port. ``quad_id``
is tied at the top and is timed all the same, which costs nothing and needs
no exception. Each partition's configuration holds these delays as its own
limits, so sign-off checks that the SDC does not loosen them.

Exceptions
----------

Only the top has exceptions besides the case analysis on ``scan_en``. There
are no multicycle paths, no clock groups and no full false paths.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` = 0 by case analysis
     - func
     - scan is off in functional operation
   * - ``scan_en`` = 1 by case analysis
     - shift
     - the chains shift
   * - ``set_max_delay 1000`` from ``mesh_rst_n`` and ``ring_rst_n``, with no
       hold check
     - func, shift
     - the reset pins are asynchronous and reach only their own two-flop
       synchronisers in ``u_reset``
   * - ``set_max_delay 1000 -ignore_clock_latency`` from either clock to the
       first stage of every synchroniser (``*sync.stage1*/D``), with no hold
       check
     - func, shift
     - the Gray pointers of the two ring FIFOs and the ring handshake levels
       cross only there. The bound is under one mesh cycle, so the bits of a
       pointer are never sampled a cycle apart
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the storage of the
       request FIFO (``*u_request_fifo.g_entry*.entry_data*/CLK``) to
       ``mesh_clk`` and from that of the response FIFO
       (``*u_response_fifo.g_entry*.entry_data*/CLK``) to ``ring_clk``, with
       no hold check
     - func, shift
     - a FIFO word is read across only after its pointer has passed the
       synchroniser, two reader cycles after the write at the earliest, and
       it stays unchanged until it is read. The same bound as the pointer
       keeps the word ahead of it. Only the reader's clock is named, because
       each word also feeds the scan input of the next flop of its own domain
       (chains 10 and 11), and that hop keeps its setup and hold checks

The patterns name leaf pins of the flat netlist, because sign-off reads the
layout flat. In a flat Yosys netlist of the top, synthesised with the flow's
register naming, the synchroniser pattern selects 17 first stages (15 fed
across the clocks and the two reset synchronisers, which no clock reaches) and
each storage pattern the 160 word registers of its ring FIFO. A renamed
register makes the pattern match nothing, which sign-off's ``sdc`` check
reports.

Checking
--------

Every level was run through ``signoff run --early`` on a scratch synthesis of
its RTL, which judges the SDC against the limits, the unconstrained and
unbounded paths, and the exceptions in both modes. At the top the partitions
had no views yet, so paths into and out of them were judged only in a second
run with stand-in views (pins and one arc each), which is not kept. Slack is
not judged before placement.

The crossing entries of the top were run on the same netlist linked with
stand-in partition views. They found no unlisted crossing, and one real fault:
``ring_request`` in the ring node is decoded from both state bits ahead of its
synchroniser and can glitch. That item stays open until the RTL drives the
synchroniser from a register.

A trial of the top with the engine's first placed views found 38 AXI outputs
(``axi_awsize``, ``axi_awburst``, ``axi_wlast``, the low address bits and
others) and ``line_index[6]`` that the engine drives from tie cells. A timing
view has no arc for such a pin, so the top reported the 38 pins and the two
top registers behind ``line_index[6]`` as unconstrained endpoints. The flow
now gives every tied output of a view the tie's value as its Liberty
function (``function : "0"``), so the top propagates it as a constant and
``check_setup`` no longer lists it. The engine has 39 such outputs and the
quad 60.
