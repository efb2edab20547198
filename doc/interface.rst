Interfaces of the redistributor cluster
=======================================

This document gives everything that can be seen at the pins of ``vrd_cluster``
and at the ports of its partitions ``vrd_quad`` and ``vrd_engine``: signals,
message formats, registers, and the outcome wherever two requests can meet on
one resource. Field layouts are also coded in ``rtl/vrd_pkg.sv``, which is the
single source for the RTL, the testbench and the reference model.

Numbers in this document use the chosen size of 32 cached lines per core
(``LINES`` = 32, set from trial synthesis within the specification's 32 to 64).
With another ``LINES`` the window and the memory traffic scale as stated in the
formulas.

Conventions
-----------

Every handshake is valid/ready. A transfer happens in a cycle where both are
high at the rising edge of ``mesh_clk``. Once valid is high, the sender keeps
valid and data unchanged until the transfer. Ready may depend on nothing but
registers. The ring has no ready and is paced by its protocol.

Resets are active low. ``mesh_rst_n`` and ``ring_rst_n`` are asynchronous at the
pins and are synchronised inside the cluster, so each takes effect within four
cycles of its own clock and is released three to six cycles after the pin rises.
Each reset is held low for at least three cycles of its own clock while that
clock runs, because the synchronisers sample the pins with no asynchronous
clear and can miss a shorter pulse.
After a mesh reset the quads and the top stay in reset until the engine has
cleared the vPE table (see Resets), so the mesh ports return that many cycles
later.
While a domain is in reset, every port behind it holds ready low and every
valid output low. Inputs must be clocked while their reset is held.

Top-level pins
--------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``mesh_clk``
     - in
     - 1
     -
     - west
     - 900 MHz mesh clock (period 1.111 ns)
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - 100 MHz register-ring clock, asynchronous to ``mesh_clk``
   * - ``mesh_rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - west
     - resets of the two domains
   * - ``cpu_off_valid``, ``cpu_off_ready``, ``cpu_off_data``
     - out, in, out
     - 16, 16, 544
     - mesh
     - north (cores 0-7), south (8-15)
     - offers to the cores; core n at bits 34n+33:34n
   * - ``cpu_req_valid``, ``cpu_req_ready``, ``cpu_req_data``
     - in, out, in
     - 16, 16, 544
     - mesh
     - north, south
     - requests from the cores
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 64
     - mesh
     - west
     - event port
   * - ``axi_*``
     - 
     - 
     - mesh
     - west
     - AXI4 memory master, 256-bit data, 48-bit address
   * - ``dbl_valid``, ``dbl_ready``, ``dbl_data``
     - out, in, out
     - 1, 1, 32
     - mesh
     - east
     - doorbells to home cores
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 40
     - ring
     - west
     - register-ring requests
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 40
     - ring
     - east
     - register-ring responses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     -
     - west
     - scan shift enable and twelve chains

Input and output delays at the pins are counted from the mean clock arrival at
the registers: 555 ps for the CPU links, 500 ps for the event port, 445 ps for
AXI and the doorbell, and 4 ns for the ring on ``ring_clk``. Inputs are driven
by a ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF.

Event port
----------

One event is accepted per cycle while its destination queue has room. The
router holds one event in its input register, and ``evt_ready`` is high whenever
that register is empty or its event leaves in the same cycle. An event whose
queue is full therefore stops the port only until that queue has room, and
never because of another destination or a held ``dbl_ready``. A switch holds
an event for one cycle only after its fence has been passed over 8 times by
events for the same chain or for the engine.

.. list-table:: ``evt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - configuration byte: priority[7:3], reserved 2, group 1, enable 0
   * - 23:8
     - INTID
   * - 31:24
     - vPE
   * - 33:32
     - kind: 0 set pending, 1 clear pending, 2 configure, 3 SGI
   * - 35:34
     - SGI operation of kind 3 (kinds 0 to 2 ignore it): 0 set pending, 1 clear pending, 2 configure, 3 dropped
   * - 63:36
     - reserved, zero

A vLPI event is taken when 8192 <= INTID < 8192 + 32 x ``LINES`` (8192 to 9215
at 32 lines). Its line is (INTID - 8192) / 32 and its slot (INTID - 8192) mod 32.
Any other INTID is dropped and counted in ``RANGE_DROPS``. An SGI event is
taken by the final revision when INTID < 16 and its operation is 0 to 2 (see
"Virtual SGIs"). The base revision drops every SGI event and counts it in
``RANGE_DROPS``.

The three kinds act on the vLPI of the named vPE, wherever that vPE is:

.. list-table::
   :header-rows: 1

   * - Kind
     - vPE resident on a core
     - vPE not resident
   * - set pending
     - sets pending in the core's line
     - sets the pending bit in memory; requests the vPE's doorbell if enabled
   * - clear pending
     - clears pending in the core's line
     - clears the pending bit in memory
   * - configure
     - writes priority, group and enable of the cached vLPI; pending is kept
     - dropped: the configuration table in memory is kept by software

A configure for a vPE whose switch to residency has not started at the top is
dropped like one for a vPE in memory, so software writes the configuration in
memory before it sends the event.

Events for one vPE take effect in the order they were accepted, wherever they
are held on the way (router queue, merger, switch FIFO, outgoing beat or
incoming line), so the latest event decides each bit. A set pending followed by
a clear pending of the same vLPI leaves it clear, and a clear followed by a set
leaves it set, whether the vPE is resident, switching or in memory. Events for
different vPEs have no order between them.

CPU links
---------

Each core has two 34-bit channels. The quad holds at most one offer per core.

.. list-table:: Offer (``cpu_off_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 33:32
     - kind: 0 offer, 1 withdraw
   * - 31:16
     - INTID
   * - 15:11
     - priority[4:0] (priority[7:3] of the configuration byte)
   * - 10
     - group
   * - 9:0
     - zero

.. list-table:: Request (``cpu_req_data``)
   :header-rows: 1

   * - Kind (33:32)
     - Payload (31:0)
   * - 0 acknowledge
     - INTID in 15:0
   * - 1 end of interrupt
     - INTID in 15:0 (used by the final revision's quad when below 16)
   * - 2 mask
     - mask[4:0] in 4:0, group 0 enable 5, group 1 enable 6, restore 7, APR[15:0] in 23:8
   * - 3 residency
     - vPE[7:0] in 7:0, resident 8

Priority context
~~~~~~~~~~~~~~~~

Per core the quad keeps a mirror of the CPU interface: mask (5 bits), group
enables (2 bits) and the active-priority register APR (16 bits, bit g set while
an interrupt of group priority g is active). The running priority is the index
of the lowest set APR bit, or 16 when APR is zero. A vLPI of priority p is
eligible when it is pending, enabled, its group is enabled, p < mask and
p / 2 < running priority. All eligible vLPIs, and in the final revision the
eligible SGIs with them, are compared by priority value, lower first, and then
by INTID, lower first. After reset the mirror is mask 0,
groups disabled, APR zero, so nothing is offered until the first mask request.

Requests act as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Effect
   * - acknowledge INTID
     - clears the vLPI's pending bit if set; sets APR bit priority/2 of that vLPI, even when it was no longer pending; dropped on a core with no vPE (after a switch to none or a mesh reset)
   * - end of interrupt
     - clears the lowest set APR bit (the running priority); nothing if APR is zero
   * - mask
     - loads mask and group enables; with restore set, also loads APR
   * - residency
     - withdraws the offer, sets the mirror to mask 0, groups disabled, APR zero, and starts a context switch to the named vPE (resident = 1) or to none (resident = 0)

From the cycle after a residency request's transfer until its switch has
ended, ``cpu_req_ready`` is low for every kind of request, because ready cannot
depend on the request's data. No request is therefore captured behind a
residency request, and a request presented meanwhile waits at the pin.
Outside a switch the link register holds two requests, and ready is low while
both are full. It also falls while an acknowledge of an older offer waits for
the core's SRAM, and for a cycle when an acknowledge of the offered line makes
such an acknowledge's SRAM write wait. A repeated acknowledge of the same
INTID can wait the same way, except in the tree and read cycles of the scan
that the first one asked for, where it needs no SRAM access. Like the full
condition it follows a cycle late, so the request transferred right after such
an acknowledge is still taken. An acknowledge of the standing offer is then
never captured behind more of that work than the 9-cycle bound leaves room
for.

Offer rules
~~~~~~~~~~~

The offer of a core is re-decided after every acknowledge, end of interrupt,
mask request and event that changes the core's best eligible vLPI.

* When the best eligible vLPI differs from the last offer sent, a new offer is
  sent, which replaces the previous one.
* When nothing is eligible any more and an offer stands, a withdraw with the
  standing offer's INTID is sent, with priority and group zero. A change of
  priority or group of the standing vLPI alone is not sent again.
* An offer message waits on ``cpu_off_ready`` unchanged. A newer decision is
  sent after it.
* An acknowledge that names an older offer than the standing one (it crossed
  a newer offer) is applied to the INTID it names, and the offer is then
  re-decided. The standing offer is the last offer that the core has taken,
  until it takes a withdraw. An acknowledge is older than an offer that the
  core takes in the cycle of the acknowledge's transfer or later, even when
  both name one INTID. An acknowledge that waits three cycles or more in the
  link register is taken as crossed too, so a withdraw of the INTID that it
  names may follow.
* An acknowledged offer no longer stands. A withdraw of its INTID can still
  follow, and the core ignores it.

An event and an acknowledge of the same vLPI have no order between them. An
event reaches its line a few cycles after it is accepted at the pin, and later
while its queue is backed up, while an acknowledge acts in the cycle after its
transfer. A set pending accepted shortly before an acknowledge can
therefore take effect after it and leave the vLPI pending again, in which
case it is offered again.

An offer that reaches the core after its residency request counts as one of
the vPE resident when the acknowledge is applied. The acknowledge acts on that
vPE's INTID, and on a core with no vPE it leads to no offer.

From the cycle in which an acknowledge of the standing offer is transferred at
the pin to the cycle in which the next offer is valid at the pin there are at
most 9 cycles, whatever the core and the other cores of its quad sent before
it: acknowledges of older offers, ends of interrupt and mask requests, with
or without a change of the group enables. A core alone gets it within 6
cycles when it sent nothing in the three cycles before and no scan of its
own is in its tree or read cycle at the transfer. Requests after the
acknowledge keep the bound (a repeated acknowledge of the same INTID and mask
requests that change the group enables included). The bound is for the
candidate that the acknowledge's scan finds. When the acknowledge leaves
nothing eligible, the next offer follows the later request or event that
makes a vLPI eligible, with that request's own figures below (for example
an end of interrupt and then a group change, whose offer comes within 9
cycles of the change but 11 after the acknowledge).

A mask request that changes the group enables waits in the link register while
the scan for an acknowledge of the standing offer is past its tree cycle,
until that scan's offer is decided, and the requests behind it wait with it.
The wait ends early when the core takes an offer, which is then the
acknowledge's next offer. The offer decided meanwhile follows the enables
before the request. It can be valid at the pin up to 3 cycles after the
request reaches the head of the link register (4 cycles after its transfer
when nothing waits ahead of it), and later when that decision waits for an APR
bit.

After an end of interrupt, or a mask request that keeps the group enables, the
decision takes 2 cycles, since it compares against the held candidate, and one
more when an acknowledge was applied in the cycle before. The messages of a
core are at least two cycles apart, so a decision that falls in the cycle in
which the previous message is transferred is sent a cycle later. A mask
request that changes the group enables is decided by a scan. A core alone gets
its offer within 6 cycles of the transfer when no scan of the core is in its
tree, read or select cycle at the transfer, and within 9 when one is, unless
the wait above is longer than 3 cycles. The scan yields to the acknowledges of
the other cores of the quad and takes turns with their other requests, and
each scan granted ahead of it adds a cycle, so the offer is within 9 cycles
when all four cores ask in the same cycle. Once nothing has changed a core's
state for 32 cycles, its standing offer is its best eligible vLPI (or SGI in
the final revision), or there is none.

Line summaries keep a candidate flag and a best priority for each group,
whatever the group enables are, and the core's current enables are applied
where the summaries enter the tree. A mask request that enables a group
therefore finds that group's pending vLPIs at once, with the figures above.
The 9 cycles of an acknowledge hold just after a group was disabled too.

Context switch
--------------

A residency request moves the core from its current vPE (if any) to the named
one. From the cycle after the request is captured until the switch has ended,
the quad decides no offer for the core, whatever its mirror holds. An offer
decided in the cycle of the transfer is still sent and is then withdrawn. When
the switch ends, the core's lines hold the new vPE's configuration and pending
bits, the old vPE's pending bits are in its memory area, and the offer is
decided from the new lines and the mirror as it then stands. Events for the
new vPE that were accepted before the switch ended count as in its lines,
however long they waited behind the switch. ``cpu_req_ready`` rises once at
most two of them are still to be applied, which can keep it low for up to 3
cycles more. A mask request with restore,
taken once ``cpu_req_ready`` is high again, then leads to an offer like any
mask request, though for a core alone it can come 2 cycles later, by cycle 8,
while the last two are applied.

Events for the old and the new vPE are not lost and keep their order. An event
for the old vPE that arrives during its switch takes effect in the old vPE's
memory area, either in a pending beat that has not been written yet or, once
that beat is written, by a read-modify-write like any event for a vPE that is
not resident. It never reaches the new vPE's lines. Events for the new vPE
take effect in its lines.

If the old vPE has its doorbell enabled and any of its lines held an eligible
candidate at the clean (or, in the final revision, any of its SGIs was pending
and enabled), or a set-pending event reaches it after the switch
started, its doorbell is requested. A switch back to the vPE the core holds
requests no doorbell.

A switch of one core takes at most 150 cycles plus the memory's read latency,
with equal read and write latencies, and this includes a switch to a vPE
with a merge write of one of its pending beats still in flight. A switch to a vPE whose table entry is not valid reads no memory and
loads every line with zero bytes, and a switch away from such a vPE writes
nothing. The cluster runs one switch at a time, and residency requests
transferred within a few cycles of each other run in any order. A vPE may be
named in a residency request only while no other core holds it, that is after
the other core's switch away from it has ended (its ``cpu_req_ready`` high
again). A start or end fence takes and returns a credit like an event.

Memory
------

AXI4 master, all transfers 32 bytes wide (``size`` 5), ``INCR`` bursts, no
exclusive or locked access. IDs are ``axi_arid[3:0]`` and ``axi_awid[3:0]``;
responses of one ID return in order, those of different IDs in any order. Any
response other than OKAY is counted in ``AXI_ERRORS`` and its data is used as
it is.

.. list-table:: Pins
   :header-rows: 1

   * - Channel
     - Signals
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[47:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``

Each vPE has a 4 KB area at the base in its vPE table entry.

.. list-table:: vPE area
   :header-rows: 1

   * - Offset
     - Size
     - Content
   * - 0x000
     - 32 x ``LINES`` bytes
     - configuration byte of vLPI 8192 + i at offset i (layout as in ``evt_data[7:0]``)
   * - 0x800
     - 4 x ``LINES`` bytes
     - pending bit of vLPI 8192 + i at bit i mod 8 of byte i / 8
   * - 0x900
     - 32 bytes
     - SGI save beat (final revision, layout under "Virtual SGIs")

The cluster writes only pending bits and the SGI save beat. A clean writes the
pending beats of the outgoing vPE with byte strobes for the lines that the core
held. A merge of a non-resident event reads the pending beat, changes one bit
and writes the whole beat back. It writes nothing when a switch has begun to
load the vPE by then, because the load takes the bit into the lines. A read
of a beat is not issued while a write to
the same beat is outstanding, that is from its write-address transfer until
its write response, and a write of a beat is not issued while a write of the
same beat with another ID is outstanding. A mesh reset abandons every
transaction, and the interconnect port must be reset with ``mesh_rst_n``, so
no response of a transaction issued before the reset reaches the cluster
after it. Whether a write that was in flight at the reset reached memory is
not defined.

Doorbells
---------

``dbl_data`` holds the doorbell ID in 15:0, the vPE in 23:16 and the home core
in 27:24; bits 31:28 are zero. A vPE gets at most one doorbell until it is
resident again, and the sent bit is clear while the vPE is resident. A set
pending for a vPE whose switch to residency has started at the top requests no
doorbell, while one accepted before may. A doorbell still owed when its vPE
becomes resident again may be sent or dropped. Requests wait in a 256-bit vector and leave in order of vPE
number, starting from the lowest set bit; a held ``dbl_ready`` never stops the
event port.

Register ring
-------------

``ring_in_data`` carries requests, ``ring_out_data`` responses, one response for
each request, in order. A ring master may have at most four requests
outstanding.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 39:38
     - 1 read, 2 write (0, 3 ignored)
     - 1 read data, 2 write done, 3 error
   * - 37:32
     - register address
     - register address
   * - 31:0
     - write data
     - read data (zero for write done and error)

An undefined address, and any request while the mesh domain is in reset or the
engine clears the vPE table, gets an error response. When the ring side sees a
mesh reset, every request that it has not answered yet gets an error, in
order, including one whose response waits in the return FIFO. A request that
the mesh side answered before the reset took effect may return its normal
response instead. Every request of kind 1 or 2 gets exactly one response. A request of kind 0 or 3 gets no response. Writes to
``ID`` and ``STATUS`` answer "write done" and change nothing, and a read of
``TABLE_COMMAND`` returns zero. The three counters saturate, and a clear in
the same cycle as a new count leaves the new count.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x5652_4400 + revision (0 base, 1 final)
   * - 0x01
     - ``STATUS``
     - R
     - resident cores 15:0, switch in progress 16, table access busy 17
   * - 0x02
     - ``RANGE_DROPS``
     - R, write clears
     - events dropped by the range check, saturating at 0xFFFF_FFFF
   * - 0x03
     - ``TAG_ERRORS``
     - R, write clears
     - tag mismatches found at cleans
   * - 0x04
     - ``AXI_ERRORS``
     - R, write clears
     - memory responses other than OKAY
   * - 0x08
     - ``TABLE_INDEX``
     - RW
     - vPE number 7:0
   * - 0x09
     - ``TABLE_DATA_LO``
     - RW
     - vPE table entry 31:0
   * - 0x0A
     - ``TABLE_DATA_HI``
     - RW
     - vPE table entry 63:32
   * - 0x0B
     - ``TABLE_COMMAND``
     - W
     - 1 reads entry ``TABLE_INDEX`` into the data registers, 2 writes them to it

.. list-table:: vPE table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - doorbell ID
   * - 19:16
     - home core
   * - 20
     - doorbell enable
   * - 21
     - doorbell sent (set by the cluster, cleared when the vPE becomes resident)
   * - 57:22
     - area base, address bits 47:12
   * - 62:58
     - reserved
   * - 63
     - valid

A table command completes within 64 mesh cycles; ``STATUS`` bit 17 is high
until then, and a second command while it is high, or a command value other
than 1 or 2, is answered and ignored. The command takes ``TABLE_INDEX`` and the
data registers as they are when it reaches the engine, a few cycles after the
ring write. Table accesses are atomic: a software write and the cluster's
update of the sent bit take effect one after the other, in either order.

Events for a vPE on a core, or for the incoming vPE of a switch, act on its
lines whatever its entry. Every other event for a vPE whose entry is not valid
is dropped and counted in ``RANGE_DROPS``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``mesh_rst_n`` alone
     - clears every queue, the residency map (no core resident), every line summary and offer, the SGIs of every core (final revision), the doorbell vector, the counters and the switch in progress; the line SRAMs keep their contents; AXI channels drop; the ring node answers every request with an error until the reset ends. After the release the engine clears the vPE table (see below)
   * - ``ring_rst_n`` alone
     - clears the ring side of the ring node; the mesh side keeps its registers; requests in flight in either direction are dropped without a response
   * - either reset
     - holds both halves of each ring FIFO; both are released together once both pointer pairs are zero, so no old entry is replayed

The vPE table is in SRAM, which no reset clears, and a stale valid or
doorbell-sent bit would send a merge to a random address or keep a doorbell
from ringing. After every release of ``mesh_rst_n`` the engine therefore
writes zero to all 256 entries (valid, doorbell enable and doorbell sent all
clear) before the mesh domain starts. Until the clear ends the mesh domain
behaves exactly as in reset: ``evt_ready``, ``cpu_req_ready`` and every
valid at the pins stay low, and the ring node answers requests for the mesh
side with an error. The engine is released first, the clear takes 257
cycles, and the quads and the top follow two cycles later, so the mesh ports
return about 265 cycles after the pin rises. Software loads the table again
afterwards.

The first access after a reset ends is served normally: an event accepted in
the first cycle in which ``evt_ready`` is high again, a request in the first
cycle of ``cpu_req_ready``, and a ring request from the first ring cycle
after the ring side's release, three to six ring cycles after ``ring_rst_n``
rises (it answers with an error if the mesh side is still in reset or
clearing the table). A ring request before that may get an error or no
response.

Partition ports
---------------

Every partition port is registered inside the partition. The chains carry no
ready: quads take every event and line they are sent, and the top paces events
by credits.

Quad (``vrd_quad``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``mesh_clk``, ``mesh_rst_n``
     - in
     - 1
     - channel
     - clock; synchronous reset from the top's reset pipeline, released after the engine's table clear
   * - ``quad_id``
     - in
     - 2
     - channel
     - position: cores 4 x ``quad_id`` to 4 x ``quad_id`` + 3; bit 0 is the place on the chain
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - channel
     - two scan chains
   * - ``cpu_off_*``, ``cpu_req_*``
     - 
     - 4, 136
     - north
     - the four links, core order west to east
   * - ``west_evt_valid``, ``_core[3:0]``, ``_kind[1:0]``, ``_index[6:0]``, ``_slot[4:0]``, ``_config[7:0]``
     - in
     - 
     - west
     - routed events; kind 3 is the start fence of a switch; index 64 is an SGI event in the final revision
   * - ``west_line_valid``, ``_core[3:0]``, ``_index[6:0]``, ``_kind[1:0]``, ``_data[255:0]``
     - in
     - 
     - west
     - line bus from the engine
   * - ``west_rsp_valid``, ``_core[3:0]``, ``_kind[2:0]``, ``_payload[31:0]``, ``_credits[7:0]``
     - out
     - 
     - west
     - responses toward the top; credits are not qualified by valid
   * - ``east_evt_*``, ``east_line_*``
     - out
     - 
     - east
     - pass-through to the next quad of the chain
   * - ``east_rsp_*``
     - in
     - 
     - east
     - responses from the next quad

A quad forwards every event and line whose core is not its own to its east
ports one cycle after it arrives, and merges the responses from its east ports
into its west ports ahead of its own. ``west_rsp_credits`` bit 4 x ``quad_id[0]``
+ j pulses once for every event that core j of the quad has taken from its
queue; the bits of the east quad pass through. Each core's event queue holds
``CORE_EVT_DEPTH`` (4) events.

Events and fences take effect in order for each core. A start fence makes the
core clean its lines: it reads every line once, in order, and for each sends
``RSP_CLEAN_LINE`` with the 32 pending bits (line tag valid and owned by the
outgoing vPE) or ``RSP_CLEAN_SKIP`` (no valid tag, or a valid tag of another
vPE, which also counts as a tag mismatch), then ``RSP_CLEAN_END`` with bit 0
set when any line held a pending, enabled vLPI (the mask and running priority
are not considered, since the mirror is already "mask all" by then), and the
number of tag mismatches in bits 15:8. A tag is {valid, vPE[5:0]}, and line
4w + i sits at bits 7i+6:7i of tag word w of its core. With no outgoing vPE
every line is skipped and no mismatch is counted. After the fence the core takes no more events from its
queue until the engine sends ``LINE_DONE``.

.. list-table:: Line bus kinds
   :header-rows: 1

   * - Kind
     - Meaning
   * - 0 ``LINE_LOAD``
     - data is the line's 32 row bytes (byte i = slot i: priority 7:3, pending 2, group 1, enable 0); index 64 is the SGI word in the final revision
   * - 1 ``LINE_EVENT``
     - data[25:0] is a routed event, applied like one from the queue (index 64 for an SGI)
   * - 2 ``LINE_DONE``
     - the switch has ended; the core takes events from its queue again

The engine sends line i of a core only after it has received that core's clean
response for line i. ``LINE_EVENT`` messages are at least four cycles apart.

.. list-table:: Response kinds
   :header-rows: 1

   * - Kind
     - Payload
   * - 0 ``RSP_RESIDENCY``
     - the core's residency request: vPE 7:0, resident 8
   * - 1 ``RSP_CLEAN_LINE``
     - pending bits of the line, slot i at bit i
   * - 2 ``RSP_CLEAN_SKIP``
     - zero
   * - 3 ``RSP_CLEAN_END``
     - candidate seen 0, tag mismatches 15:8; in the final revision the SGI active bits in 31:16
   * - 4 ``RSP_SGI_SAVE``
     - final revision: four SGI bytes a message, four messages (see "Virtual SGIs")

Engine (``vrd_engine``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``mesh_clk``, ``mesh_rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 
     - north
     - clock, synchronous reset, two scan chains
   * - ``axi_*``
     - 
     - west
     - as at the top pins
   * - ``line_valid``, ``line_core[3:0]``, ``line_index[6:0]``, ``line_kind[1:0]``, ``line_data[255:0]``
     - out
     - east
     - line bus, steered by the top to the north or south chain by ``line_core[3]``
   * - ``rsp_valid``, ``rsp_core[3:0]``, ``rsp_kind[2:0]``, ``rsp_payload[31:0]``
     - in
     - east
     - clean responses from the quads
   * - ``ctl_evt_valid``, ``_vpe[7:0]``, ``_kind[1:0]``, ``_index[6:0]``, ``_slot[4:0]``, ``_config[7:0]``; ``ctl_evt_credit``
     - in; out
     - north
     - events for non-resident and switching vPEs; kind 3 is the end fence; index 64 is an SGI event in the final revision; one credit pulse for each event taken (``ENGINE_EVT_DEPTH`` = 8)
   * - ``ctl_sw_valid``, ``_core[3:0]``, ``_old_valid``, ``_old_vpe[7:0]``, ``_new_valid``, ``_new_vpe[7:0]``
     - in
     - north
     - start of a switch; sent only when the engine is idle
   * - ``ctl_sw_loaded``, ``ctl_sw_done``
     - out
     - north
     - pulses: every line loaded and every write response back; ``LINE_DONE`` sent and the engine idle
   * - ``ctl_dbl_valid``, ``ctl_dbl_vpe[7:0]``
     - out
     - north
     - doorbell request for a vPE
   * - ``ctl_tbl_req_valid``, ``_ready``, ``_write``, ``_vpe[7:0]``, ``_data[63:0]``; ``ctl_tbl_rsp_valid``, ``_data[63:0]``
     - 
     - north
     - vPE table access for the ring window and the doorbell path; a response follows every request. ``ctl_tbl_req_ready`` is low from reset until the table clear has ended (257 cycles after the engine's reset is released), and the top holds the quads and its own logic in reset until it rises
   * - ``ctl_axi_error[1:0]``
     - out
     - north
     - number of responses other than OKAY (0 to 2, one R and one B) taken in the cycle
   * - ``ctl_drop``
     - out
     - north
     - pulse for each event dropped because its vPE's table entry is not valid

The switch runs as follows. The top sends ``ctl_sw_*``, marks the core
switching and queues a start fence, which takes the core's chain in a cycle
with a credit and no event for that chain, or once it has been passed over 8
times. From
then on the router sends events for the old and the new vPE to the engine.
When ``ctl_sw_loaded`` pulses, the top marks the core resident and queues an
end fence for the engine stream in the same way. Engine events for other vPEs
and for the old vPE may reach the engine ahead of the end fence, and events for
the new vPE never do. The engine forwards every
event for the new vPE taken before the fence as ``LINE_EVENT``, merges those for
the old vPE into memory, then sends ``LINE_DONE`` and pulses ``ctl_sw_done``.

Virtual SGIs
------------

This section holds for ``REVISION`` = ``"final"`` only. The base revision
drops every event of kind 3, never offers an SGI and sends no
``RSP_SGI_SAVE``, and a core must not acknowledge an INTID below 16 there.

SGI state of a core
~~~~~~~~~~~~~~~~~~~

Each core holds the 16 SGIs of its resident vPE. The state is not visible on
the ring. It is seen only through offers and through the save beat in memory.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset
     - Content
   * - priority
     - 5 x 16
     - 0
     - priority[4:0] of SGI n (configuration byte bits 7:3)
   * - pending
     - 1 x 16
     - 0
     - set and cleared by SGI events, cleared by an acknowledge
   * - active
     - 1 x 16
     - 0
     - set by an acknowledge of SGI n, cleared by an end of interrupt naming n
   * - group
     - 1 x 16
     - 0
     - configuration byte bit 1
   * - enable
     - 1 x 16
     - 0
     - configuration byte bit 0
   * - SGI best
     - 10
     - none
     - valid, priority and number of the best SGI that is pending, not active,
       enabled and in an enabled group (lowest priority value, then lowest
       number)

An SGI of priority p is eligible when it is pending, not active, enabled, its
group is enabled, p < mask and p / 2 < running priority. Eligible SGIs and
vLPIs are ranked together by priority value and then by INTID, both lower
first, so an SGI goes ahead of a vLPI of equal priority. The offer carries
the SGI's number as its INTID (0 to 15), its priority and its group.

.. list-table:: Requests that name an SGI
   :header-rows: 1

   * - Request
     - Effect
   * - acknowledge INTID n < 16
     - clears SGI n's pending bit, sets its active bit and sets APR bit
       priority / 2 of SGI n's priority when the acknowledge is applied, even
       when it was no longer pending
   * - end of interrupt INTID n < 16
     - clears SGI n's active bit and the lowest set APR bit (either may
       already be clear)
   * - residency
     - as for vLPIs; the core's SGIs are saved and the new vPE's restored by
       the switch

SGI events
~~~~~~~~~~

An event of kind 3 is taken when INTID < 16 and its operation is 0 to 2.
Any other event of kind 3 is dropped and counted in ``RANGE_DROPS``.

.. list-table:: ``evt_data`` of an SGI event
   :header-rows: 1

   * - Bits
     - Field
   * - 7:3
     - priority[4:0], written by a configure
   * - 2
     - reserved, zero (the pending bit is never written by a configure)
   * - 1
     - group, written by a configure
   * - 0
     - enable, written by a configure
   * - 11:8
     - SGI number n
   * - 23:12
     - zero, else the event is dropped (INTID 16 or more)
   * - 31:24
     - vPE
   * - 33:32
     - 3 (SGI)
   * - 35:34
     - operation: 0 set pending, 1 clear pending, 2 configure, 3 dropped
   * - 63:36
     - reserved, zero

A set or clear pending ignores bits 7:0. A configure writes priority, group
and enable and keeps the pending and active bits.

.. list-table::
   :header-rows: 1

   * - Operation
     - vPE resident on a core
     - vPE not resident
   * - 0 set pending
     - sets SGI n pending; an active SGI becomes pending and active
     - sets the pending bit in the SGI beat
   * - 1 clear pending
     - clears SGI n's pending bit; the active bit is kept
     - clears the pending bit in the SGI beat
   * - 2 configure
     - writes priority, group and enable of SGI n; pending and active are
       kept
     - writes them in the SGI beat; pending and active are kept

For a vPE that is not resident, the merge that writes the SGI beat requests
the vPE's doorbell (when it is enabled and not yet sent) whenever it makes
an SGI pending and enabled that was not both before, whether a set or a
configure did it, unless a switch is already making the vPE resident. The
same holds for operations applied to the outgoing
vPE's save beat before it is written. A set of a disabled SGI requests no
doorbell.

SGI events and vLPI events for one vPE take effect in the order in which
they were accepted, wherever they are held on the way, as stated under
"Event port". At a core, an SGI event takes effect no earlier than the vLPI
event accepted before it, and a later event never overtakes it.

SGI save beat
~~~~~~~~~~~~~

.. list-table:: Beat at offset 0x900 of the vPE area
   :header-rows: 1

   * - Bytes
     - Content
   * - 15:0
     - byte n is SGI n: priority[7:3], pending 2, group 1, enable 0
   * - 17:16
     - bit n of these 16 bits is SGI n's active bit
   * - 31:18
     - reserved: written as zero by a save, kept by a merge, ignored by a load

A save writes the whole beat (all 32 strobes) under AXI ID 0, and a merge
reads it and writes the whole beat back under its merger ID, with the read
and write rules of a pending beat. Software may write a vPE's SGI beat only
after a mesh reset or before the vPE's first residency, and in either case
before it sends the first SGI event for the vPE. After that it changes SGI
configuration only with configure events, because a merge in flight would
write over its write and a switch back to the vPE restores from the engine's
copy.

Messages
~~~~~~~~

SGIs use index 64 on the event chains, the engine stream and the line bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Message
     - Fields
   * - ``west_evt_*``, ``ctl_evt_*``
     - routed SGI event
     - index 64, slot = SGI number (slot[4] zero), kind = operation (0 set,
       1 clear, 2 configure), configuration byte as at the pin
   * - ``line_*``, ``west_line_*``
     - ``LINE_LOAD`` index 64
     - data[127:0] = SGI bytes 0 to 15, data[143:128] = active bits,
       data[255:144] zero
   * - ``line_*``, ``west_line_*``
     - ``LINE_EVENT`` of an SGI
     - data[25:0] is a routed SGI event
   * - ``rsp_*``, ``west_rsp_*``
     - ``RSP_SGI_SAVE``
     - four in a row, message k carries SGIs 4k to 4k + 3, SGI 4k + j in
       payload bits 8j + 7:8j
   * - ``rsp_*``, ``west_rsp_*``
     - ``RSP_CLEAN_END``
     - bits 31:16 = active bits of the outgoing SGIs; bit 0 also set when an
       SGI was pending and enabled

A clean sends its line responses, then the four ``RSP_SGI_SAVE`` messages,
then ``RSP_CLEAN_END``. With no outgoing vPE all SGI bytes and active bits
are zero. The engine sends ``LINE_LOAD`` index 64 after the last line and
only after ``RSP_CLEAN_END``, and sends SGI events for the incoming vPE as
``LINE_EVENT`` only after it. The quad's SGIs are zero from the clean until
that load. A switch to no vPE leaves them zero.

Offer timing
~~~~~~~~~~~~

.. list-table:: From the request's transfer to the next offer valid at the pin
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Cycles
   * - acknowledge of an SGI
     - 4 when no scan of the core is owed or in flight, else at most 9
   * - end of interrupt naming an SGI
     - 3 when no scan of the core is owed or in flight, 4 in the cycle after
       an acknowledge of an SGI, else at most 9
   * - end of interrupt naming a vLPI, mask request that keeps the group
       enables
     - 2, as in the base revision
   * - acknowledge of a vLPI, mask request that changes the group enables
     - as in the base revision ("Offer rules"); the pick ranks the SGI best
       with the vLPIs
   * - SGI event (set, clear or configure) for a resident vPE, with the
       core's event queue empty and no request in the link
     - 6 from the event's transfer at the event port for cores 0 to 3 and 8
       to 11, 7 for cores 4 to 7 and 12 to 15, when no scan of the core is
       owed or in flight; else at most 9 after the event leaves the queue
   * - SGI event that clears or configures the core's SGI best, otherwise
       as above
     - 7 for cores 0 to 3 and 8 to 11, 8 for cores 4 to 7 and 12 to 15;
       else at most 10 after the event leaves the queue

Each figure is one cycle more when the decision falls in the cycle in which
the core's previous message is transferred, since the messages of a core are
at least two cycles apart.

The SGI best is found again from the core's SGIs in the cycle after such an
event. A request applied in that cycle keeps its timing when its offer is a
vLPI or a withdraw, and an offer of an SGI after it comes one cycle later.

An SGI event that changes nothing eligible (a set of a disabled SGI, say)
leads to no offer message. Whatever the case, once nothing has changed a
core's state for 32 cycles its standing offer is its best eligible vLPI or
SGI, as stated under "Offer rules".

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - set pending and acknowledge of one SGI
     - no order between them at the pins, as for a vLPI; a set that takes
       effect after the acknowledge leaves the SGI pending and active, and it
       is offered after its end of interrupt
   * - configure of an active SGI to a better priority
     - the SGI is not offered while active, whatever its priority
   * - SGI and vLPI of equal priority, both eligible
     - the SGI is offered first
   * - SGI event and vLPI events queued for one core
     - take effect in accepted order (see "SGI events")
   * - SGI event for the outgoing vPE during its switch
     - takes effect in the outgoing vPE's SGI beat: applied to the saved
       bytes before the beat is written, or by a merge after the write's
       response; never in the incoming vPE's SGIs
   * - SGI event for the incoming vPE during its switch
     - takes effect in the core's SGIs after the restore, in accepted order
       with the vPE's other events
   * - SGI save write and a merge of the same beat
     - never outstanding together; the merge reads the beat after the save's
       write response, and a switch back to the same vPE restores from the
       engine's copy, not from memory
   * - merge write of the incoming vPE's SGI beat issued before the switch
     - the load takes the beat from the copy that the write left in the
       staging SRAM, as for a pending beat, and the switch keeps the bound
       of 150 cycles plus the read latency
   * - merge of the incoming vPE's SGI beat not yet written when the load
       reads it
     - the load applies the merge's operations, and the merge writes
       nothing (the vPE's next save writes them)
   * - mesh reset during a switch
     - every core's SGIs are cleared and the switch is abandoned; no read
       data or write response of the abandoned switch reaches the cluster
       after the reset (see "Memory"), so the next switch cannot take them;
       the outgoing vPE's SGI beat in memory is not defined, and software
       restores it with the pending bits
   * - ring reset alone
     - no effect on SGIs

At a core, at most one SGI event and at most one request act on the SGIs in
a cycle, and an SGI event never acts in the cycle in which a request other
than an acknowledge of a vLPI is applied. Where they would meet, the request
acts first and the event in the next cycle, so requests delay an SGI event
by one cycle at most. A request other than an acknowledge of a vLPI waits in
that next cycle, and it and its offer come one cycle later than "Offer
timing" gives. The save and the restore act only during the core's switch,
when the core takes no request and no event from its queue. For each pair
on one SGI n the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pair
     - Outcome
   * - two events
     - one a cycle from the queue, in accepted order
   * - acknowledge, then set pending
     - pending and active; offered after its end of interrupt
   * - acknowledge, then clear pending
     - active, not pending; the APR bit of the acknowledge stays set
   * - acknowledge, then configure
     - the APR bit is that of the priority before the configure; active and
       pending are kept, and the new priority counts from then on
   * - end of interrupt, then set pending
     - active cleared, then pending; eligible at once
   * - end of interrupt, then clear or configure
     - active cleared, then the event acts on an inactive SGI
   * - acknowledge and end of interrupt
     - one request a cycle from the link, in link order
   * - save and any event or request
     - cannot meet; events for the outgoing vPE after the residency
       request are merged into its save beat, and requests wait at the pin
   * - load and an event for the incoming vPE
     - the load writes all 16 SGIs first; the engine sends the vPE's SGI
       events as ``LINE_EVENT`` only after it
   * - load and a request
     - cannot meet; ``cpu_req_ready`` is low until the switch ends
