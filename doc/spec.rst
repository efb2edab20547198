Redistributor cluster specification
===================================

The redistributor cluster delivers virtual LPIs (vLPIs) to sixteen cores of a
128-core server processor, and the chip carries eight of these clusters. Each
core runs one virtual processor (vPE) at a time. The cluster keeps the whole
vLPI window of every resident vPE on chip, one byte per vLPI, so it can find a
core's best pending interrupt and offer it within a few cycles. Events for vPEs
that are not resident are merged into their tables in memory, and a vPE that
is descheduled can ring a doorbell to its home core. On a context switch the
cluster writes the old vPE's pending bits back and loads the new vPE's lines.

The cluster is built in ASAP7 and runs on the 900 MHz mesh clock (``mesh_clk``,
1.111 ns), a quarter of the DDR5-7200 I/O clock. Only the register-ring node
also uses the asynchronous 100 MHz ring clock (``ring_clk``). Pins, message
layouts, registers and the outcome of colliding requests are given in
"Interfaces of the redistributor cluster", which this document refers to and
does not repeat. This document explains how the design works and why its
sizes and budgets are what they are.

Interrupt behaviour follows the Arm Generic Interrupt Controller Architecture
Specification, GIC architecture version 3 and version 4. The section "Relation
to the GIC architecture" below says where we follow it and where the cluster
has its own rules.

Normal operation
----------------

An event
~~~~~~~~

Take vPE 5, resident on core 2 in quad 0, with mask 31 and nothing active. An
event arrives on the event port to set INTID 8300 pending with priority 6 in
group 1. The router checks that the INTID lies in the window, finds vPE 5 in
the residency map at core 2, and puts the event into core 2's queue. The event
travels down the north quad chain and lands in core 2's event queue in quad 0.

INTID 8300 is vLPI 108 of the window, so it sits in line 3, slot 12. The quad
reads row 3 of core 2's line SRAM, sets the pending bit of byte 12, and writes
the row back in the next cycle. The line's summary (the best priority of each
group) is recomputed from the modified row. Core 2 has no offer standing,
so the vLPI is offered straight from the modified row without a rescan.

An offer and its acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offer carries INTID 8300, priority 6 and group 1. When the core takes it,
it sends an acknowledge. The quad clears the pending bit in its copy of the
row, sets APR bit 3 (group priority 6 / 2), and so the running priority
becomes 3. It then rescans the core's lines and offers the next best eligible
vLPI within nine cycles of the acknowledge.

Suppose a second event now sets a priority-8 vLPI pending. Its group priority
is 4, which is not higher than the running priority 3, so it is held and not
offered. The quad keeps it as the core's held candidate.

End of interrupt and mask requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the handler finishes, the core sends an end of interrupt. The quad clears
the lowest set APR bit (bit 3), the running priority returns to "none", and the
held candidate now passes. It is offered two cycles after the request, because
the decision is one compare and needs no SRAM access. A mask request is handled
the same way. An acknowledge is applied even when its vLPI is no longer pending,
because by then the core has already taken it.

A context switch
~~~~~~~~~~~~~~~~

When the hypervisor deschedules vPE 5 and schedules vPE 9 on core 2, the core
sends a residency request. The quad withdraws the core's offer and sets its
copy of the priority context to "mask all, nothing active". The top marks
core 2 as switching and sends every later event for vPE 5 or vPE 9 to the
table engine. The quad writes vPE 5's pending bits back through the engine
while the engine reads vPE 9's configuration and pending bits and loads them
into core 2's lines. When the switch ends, the core restores vPE 9's priority
context with a mask request (restore flag set), and offers start again.

Units and partitions
--------------------

The cluster has three levels. ``vrd_quad`` is hardened once and placed four
times (``u_quad0`` to ``u_quad3``), each serving four cores. ``vrd_engine`` is
placed once (``u_engine``). ``vrd_cluster`` is the top with its own logic.
There are two revisions, ``base`` and ``final`` (virtual SGIs), with the same
outline, pins and partition ports.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Function
   * - quad
     - line caches
     - One 64x256 SRAM per core. A row is one line of 32 vLPIs, a byte is one
       vLPI (priority 7:3, pending 2, group 1, enable 0).
   * - quad
     - tag store
     - One 64x28 SRAM. A word serves one core and a group of four lines and
       holds four 7-bit tags (valid and vPE[5:0]). Tags are written at load and
       read at clean, where a valid tag sets the write strobes and an owner
       mismatch is counted in ``TAG_ERRORS``.
   * - quad
     - line summaries
     - For each core and line, a candidate flag and best priority per group,
       and which group ranks first, 13 bits in flops. The tree key is formed
       from them.
   * - quad
     - scan
     - One pipeline shared by the four cores, with the 64-way priority tree,
       the row read, the 32-way select and the threshold check.
   * - quad
     - core state
     - Mask, group enables, 16-bit APR, offer register, held candidate and
       row buffer of each core.
   * - quad
     - link ports
     - The four CPU links, and the chain pass-through for events, lines and
       responses (west in, east out).
   * - engine
     - switch sequencer
     - Clean and load of one core at a time over AXI, with a store of the
       ``LINES`` / 8 outgoing pending beats.
   * - engine
     - staging buffer
     - One 64x256 SRAM holding lines that the quad cannot take yet, and a
       copy of the beat of each merger write.
   * - engine
     - vPE table
     - One 256x64 SRAM, an entry per vPE (layout in the interface document),
       cleared after every mesh reset.
   * - engine
     - pending merger
     - Entries of vPE, pending beat and up to four set or clear operations,
       each a read-modify-write of one memory beat.
   * - engine
     - switch event FIFO
     - Events for the two vPEs of the switch in progress.
   * - engine
     - AXI master
     - 256-bit data, 48-bit address, 4-bit ID, INCR bursts.
   * - top
     - event router
     - Decode, range check, residency lookup, a queue per destination with
       credits, and the fences at both ends of a switch.
   * - top
     - residency map
     - 16 entries of valid, vPE[7:0] and state (resident, switching).
   * - top
     - doorbell path
     - A 256-bit request vector and an east-bound pipeline to the pins.
   * - top
     - ring node
     - Ring-clock side, asynchronous FIFOs both ways, mesh-side registers.
   * - top
     - port stages
     - A buffer at every pin, repeater flops on long top nets.

Main sizes
----------

``LINES`` is the number of cached lines per core. It was planned at 64 and is
set from trial synthesis, between 32 and 64, to bring the quad nearest 22,000
cells. It must be a multiple of 8, because one pending beat in memory covers
eight lines. The SRAM macros keep their size whatever ``LINES`` is. The quad
synthesised to 40,391, 42,439 and 45,118 cells at 32, 48 and 64 lines (run
record "Quad outline" in ``runs/``), so ``LINES`` is 32, the value nearest the
estimate. The table gives each size as a formula and its value at 32 lines.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Size
     - Formula
     - At 32 lines
   * - vLPI window per vPE
     - 32 x ``LINES``
     - 1,024 (INTID 8192 to 9215)
   * - line, one SRAM row, one AXI beat
     - 32 vLPIs x 8 bits
     - 256 bits (32 bytes)
   * - line SRAM rows used per core
     - ``LINES`` of 64
     - 32
   * - summary flops per quad
     - (2 x 6 + 1) bits x ``LINES`` x 4 cores
     - 1,664
   * - row buffer flops per quad
     - 256 x 4 cores
     - 1,024
   * - tag words used per quad
     - 4 cores x ``LINES`` / 4
     - 32 of 64
   * - configuration beats per vPE
     - ``LINES``
     - 32 (1 KB)
   * - pending beats per vPE
     - ``LINES`` / 8
     - 4 (128 bytes)
   * - beats moved by a switch
     - (``LINES`` + ``LINES`` / 8) reads, ``LINES`` / 8 writes
     - 36 + 4 = 40
   * - SRAM macros
     - 4 quads x (4 + 1) + 2
     - 22

At the planned 64 lines a switch moves 72 + 8 = 80 beats, which is the figure
of the requirements. At 32 lines it moves 40, so the switch budget below has
more margin than at 64.

The SRAMs are ``fakeram7_64x256`` (line caches and staging buffer),
``fakeram7_64x28`` (tags) and ``fakeram_256x64`` (vPE table). Every level came
out well above its estimate, and neither function was cut nor logic added to
reach a size. The planned sizes are corrected to the measured ones, which are
from the placement of this revision (run record "Clock tree and global route
at c47aab0"):

==============  ========  ===============================  ========
Level           Estimate  Placed (cells)                   Placed
==============  ========  ===============================  ========
quad            22,000    57,917                           4 times
engine          20,000    34,466                           once
top             11,000    12,391                           once
cluster         119,000   278,525
==============  ========  ===============================  ========

The quad grew from 41,760 cells when its line summaries became per group
(the second review's first case), by about 1,600 flops and the logic that
applies the group enables.

Most of the quad's excess is in the per-core datapath, which does not scale
with ``LINES``: the 256-bit row buffer and read-modify-write row, and the
32-way minimum over a row that the acknowledge loop needs within one cycle.

Priority context
----------------

The priority context of a core (mask, group enables and active priorities)
belongs to its CPU interface, which the hypervisor saves and restores. The
quad keeps a mirror of it, described under "Priority context" in the interface
document. An acknowledge sets the APR bit of the vLPI's group priority
(priority[4:1], so 16 preemption levels), and an end of interrupt clears the
lowest set bit. The running priority is the index of the lowest set APR bit,
or 16 when none is set. Priority 0 is the highest.

A vLPI of priority ``p`` passes when ``p`` < mask and ``p`` / 2 < running
priority. The second test is the same as ``p`` < 2 x running priority, so both
fold into one threshold::

   threshold = min(mask, 2 x running priority)
   offered when pending, enabled, group enabled and p < threshold

In the final revision a vLPI must also be strictly better than the best SGI
that is pending, not active, enabled and in an enabled group, so an SGI wins
a tie, and the SGI itself is offered when no vLPI passes (see "Candidate 64"
under "Final revision").

There is no active bit per vLPI. The active state lives only in the APR. A vLPI
that is set pending again while its handler runs cannot be offered, because its
group priority is not higher than the running priority until the end of
interrupt.

Scan pipeline and the 9-cycle bound
-----------------------------------

The loop from an acknowledge to the next offer runs from the summaries through
a 64-way tree, a row read and a 32-way select. Extra stages would only make it
longer, so every stage does a full cycle of work and no stage waits on another
core's SRAM. The acknowledge of the standing offer never reads the SRAM. The
offered row stays in the core's row buffer, which is the youngest copy of that
line, and every write of the line (event, acknowledge, load) goes through it.

The plan put the select and the offer decision into the cycle after the row
read. Placed, the 32-way minimum over a row followed by the compare with the
held candidate did not fit in 1.111 ns, so the RTL splits that cycle into a
select stage and a pick stage, and the acknowledge itself no longer writes the
SRAM in cycle 1.

.. list-table:: Acknowledge of the standing offer
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - The request is transferred at the cluster pin and captured in the
       quad's link register.
   * - 1
     - Pending is cleared in the row buffer and the APR bit is set. The
       line's new summary is computed from the buffer, and the core asks for
       the scan, ahead of the other cores. The row is written back from the
       row buffer in the first free port cycle.
   * - 2
     - Tree. The first round finds the best of each group of eight lines, with
       the acknowledged line masked while its summary is written.
   * - 3
     - The last 4-way round drives the core's SRAM address directly, and the
       row is read.
   * - 4
     - Select. The row is compared with the priority that the tree expected,
       and the match, the slots of equal priority and their group bits are
       registered. The acknowledged line's new summary is compared with the
       tree's choice here.
   * - 5
     - Pick. The lowest matching slot is chosen, compared with the threshold
       and the standing offer, and the offer register is loaded.
   * - 6
     - The offer is valid at the cluster pin.

The scan is shared by the four cores of a quad, so the worst case is all four
acknowledging in the same cycle. The last core waits three cycles for its
tree, and its offer is at the pin in cycle 6 + 3 = 9, which meets the 9-cycle
bound with no cycle to spare. The tree takes one core a cycle, so at one
acknowledge per four cycles per core it is fully used in that worst case.

An acknowledge of the standing offer can follow an acknowledge of an older
offer (one that crossed a newer offer) by a cycle or more. The older offer's
line is usually not in the row buffer, so that acknowledge takes a
read-modify-write. Its row is read in the cycle in which it is applied when
the port is free, or else from a one-entry slot in the first free cycle.
Crossed reads go ahead of events and of an acknowledge write-back. The
acknowledge of the standing offer does not wait for it. When the two want
the modify unit in one cycle, the acknowledge takes it and the write waits a
cycle with its row held on the SRAM's output, and an event's write waits the
same way. The tree masks a line in the cycle in which it is written and in
its summary stage, and the select compares the line's new summary with the
tree's choice, so a scan granted once the read-modify-write has read its row
covers both acknowledges. No scan of the core is granted while a crossed
acknowledge still waits to read, because the tree would still see the
acknowledged vLPI.

A crossed read that goes ahead of a write-back must not let a scan read the
row buffer's line from the SRAM before that write-back. It is therefore not
taken in a select cycle that reloads the row buffer, and no scan of the core
is granted in its cycle unless an acknowledge of the row buffer is applied
in the same cycle, which masks the line in the next tree cycle. The
write-back follows the read-modify-write's write, at the latest in the
select cycle of the next scan.

Three crossed read-modify-writes in a row need five port cycles before the
third one reads, more than an acknowledge of the standing offer right
behind them can wait. The link therefore takes no request in the cycle after
one in which a crossed acknowledge waits for the port, or an acknowledge of
the row buffer holds back a read-modify-write's write. A crossed
acknowledge just ahead of the acknowledge of the standing offer then reads
at the latest in the cycle in which that acknowledge is applied.

An acknowledge that names neither the standing offer nor the held candidate
asks for no scan. Clearing its vLPI changes no candidate, and the decision
that its APR bit owes is taken from the held candidate. It therefore takes no
tree cycle, and it starts no scan that would hold the acknowledges behind it.
An acknowledge that names the held candidate also clears it, so a second
acknowledge of the same vLPI (which the interface does not forbid) names
neither, even while the first one's scan is still under way.

A pick, or a decision left pending, is dropped for an acknowledge that has
not reached the lines only when that acknowledge names its own candidate.
An acknowledge of another vLPI of the same line only lowers the line, so the
candidate is still the best and is decided at once.

An acknowledge from the row buffer waits while a scan of its own core is in
its tree or read cycle, because the tree may have chosen the acknowledged
line, whose SRAM copy is only written back later. It is applied in that
scan's select cycle instead, where the row buffer keeps the acknowledged row
rather than the selected one and the pick is dropped. One that names neither
the standing offer nor the held candidate does not wait there, and it is not
applied in a select cycle either. It takes the crossed way, a
read-modify-write that updates the row buffer too while the buffer holds that
line, so it leaves the link at once, drops no pick and leaves the select
cycle to the acknowledge behind it.

A repeated acknowledge of the standing offer is such an acknowledge. Sent
right behind the first one, it meets the tree or read cycle of the scan that
the first one asked for when that scan is granted at once. Its vLPI is
already clear in the row buffer, so it changes no row. The core keeps the
slot that the last acknowledge cleared in the row buffer until anything else
loads the buffer, and in the tree or read cycle an acknowledge of that slot
only sets its APR bit, at the priority that the row buffer holds, and leaves
the link. It uses neither the port nor the modify unit. The crossed way
would need the port, which a crossed write held back by the first
acknowledge and that acknowledge's write-back can fill until the pick
cycle. The link would take nothing meanwhile, and the ends of interrupt
behind it would wait for its APR bit. In the next table the next offer is a
vLPI of lower priority, which becomes eligible once two ends of interrupt
have cleared the bits of both acknowledges.

.. list-table:: One core, a crossed acknowledge at -1 and the acknowledge of the standing offer sent twice
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Core
     - Scan of the core
   * - -1
     - crossed acknowledge at the pin
     -
   * - 0
     - crossed acknowledge applied, its row read; acknowledge at the pin
     -
   * - 1
     - acknowledge applied from the row buffer, scan asked at age 0; the
       crossed row's write waits; repeated acknowledge at the pin
     -
   * - 2
     - repeated acknowledge sets its APR bit; crossed row written
     - tree
   * - 3
     - first end of interrupt at the pin
     - read
   * - 4
     - first end of interrupt applied; second one at the pin
     - select
   * - 5
     - second end of interrupt applied, offer register loaded
     - pick
   * - 6
     - offer at the pin
     -

Requests ahead of an acknowledge of the standing offer do not hold it in the
link. An end of interrupt waits for the APR bit of a crossed acknowledge
ahead of it, because it clears the lowest bit. A mask request that restores
nothing commutes with APR bits and is applied at once, and only its
one-compare decision waits. When the acknowledge of the standing offer sits
in the link's spare behind a request that waits, the core applies it from
the spare in the cycle in which it would have been applied at the head: the
row buffer is cleared, the summary is written and the scan is asked for.
The link marks the entry, and when the entry reaches the head it only sets
the APR bit, whose level was kept, so the APR stays in request order. No
offer is decided while a marked entry is in the link, because the scan has
seen the clear and the mirror has not yet seen the bit. A pick that comes
meanwhile is kept as the held candidate and decided once the bit is set. In
the worst case, a crossed acknowledge two cycles ahead that reads in cycle 0
with an end of interrupt between the two, the bit is set in cycle 4 and the
thresholds follow in cycle 6, before the last pick that the bound allows.
Only a residency request or a mask request that restores the APR keeps the
acknowledge in the spare. The first ends the core's offers for its switch,
and the second follows a switch, before which no offer stands.

The bound follows from the cycles in which acknowledges ask for the tree.
Take an acknowledge of the standing offer at the pin in cycle 0. By the
rules above it is applied and asks in cycle 1 (age 0), unless its core's own
scan had the tree in cycle 0, when it asks in cycle 2 (age 1), or in cycle
1, when it asks in cycle 3 (age 2). No request that its core sent before it
holds it. Its tree must come by cycle 5, so it has four, three or two tree
cycles. The scan grants the core whose request is oldest, counted from the
cycle its request reached the link register, and takes turns only between
requests of the same age, so it serves requests in the order of their last
tree cycles. A request older than age 3 has missed its last tree cycle already and ranks
below every request still in time, so it cannot make them miss too. The
tree serves one core a cycle, so of four cores that acknowledge in cycle 0
only one can have had it in cycle 0 and one in cycle 1. Requests in cycles
1, 1, 2 and 3 fit the tree cycles 2 to 5, and the last offer is at the pin
in cycle 9. For acknowledges in different cycles the count holds window by
window. Only a core whose own scan had the tree three cycles before a pair
of tree cycles can need that pair alone, and only the cores that had it
three and two cycles before a run of three can need that run alone. Any
four tree cycles in a row are enough for one request of each core, and a
core acknowledges a standing offer at most once in seven cycles.

Only acknowledges go first. A mask request that changes the group enables
asks for a scan too, but it ranks with the other requests and never takes a
tree cycle that an acknowledge is waiting for. Just ahead of an acknowledge
of the standing offer it shares that acknowledge's scan, unless its own scan
is granted before the acknowledge is applied, and then it is the core's own
scan of the count. Behind the acknowledge it is applied at once while the
acknowledge's scan waits for the tree or is in its tree cycle, and that scan
then works under the new enables. From the scan's read cycle until its pick
is decided the request waits in the link, together with the requests behind
it, and it is applied in the cycle after the decision. A group change
therefore never voids the pick of an acknowledge of the standing offer, and
it needs no tree cycle of the count. The wait also ends when the core takes
an offer, because that offer was valid at the pin after the acknowledge and
is its next offer. An acknowledge of the standing offer names an offer
taken after every acknowledge of a standing offer ahead of it was applied,
so it never finds such a request waiting ahead of it. Any other request after the
acknowledge leaves the scan alone: an end of interrupt or a mask request
that keeps the enables is decided from the pick, and an acknowledge that
names neither the standing offer nor the held candidate takes the crossed
way, or sets only its APR bit when it is a repeated one in the scan's tree
or read cycle. The tables count cycles from the acknowledges of the standing
offers at the pins.

.. list-table:: Four cores, each acknowledging a crossed offer one cycle ahead of the standing one
   :header-rows: 1
   :widths: 8 46 26 20

   * - Cycle
     - Every core
     - Tree
     - Offers at the pin
   * - -1
     - crossed acknowledge at the pin
     -
     -
   * - 0
     - crossed acknowledge applied, its row read; acknowledge of the
       standing offer at the pin
     -
     -
   * - 1
     - acknowledge applied from the row buffer, scan asked at age 0; the
       crossed row's write waits
     -
     -
   * - 2
     - crossed row written
     - core 0
     -
   * - 3
     - crossed summary stage
     - core 1
     -
   * - 4
     -
     - core 2
     -
   * - 5
     -
     - core 3
     -
   * - 6
     -
     -
     - core 0
   * - 7
     -
     -
     - core 1
   * - 8
     -
     -
     - core 2
   * - 9
     -
     -
     - core 3

The next table has one core with group changes two cycles before and three
cycles after its acknowledge. The first change's scan holds the acknowledge
for its tree and read cycles, and the second change waits in the link for
the acknowledge's pick.

.. list-table:: One core, group changes at -2 and 3 around its acknowledge
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Core
     - Scan of the core
   * - -2
     - first change at the pin
     -
   * - -1
     - first change applied, scan asked
     -
   * - 0
     - acknowledge at the pin
     - change's tree
   * - 1
     - acknowledge waits (age 0)
     - change's read
   * - 2
     - acknowledge applied from the row buffer, pick dropped, scan asked at
       age 1
     - change's select
   * - 3
     - second change at the pin
     - acknowledge's tree
   * - 4
     - second change waits
     - read
   * - 5
     - second change waits
     - select
   * - 6
     - offer register loaded, second change waits
     - pick
   * - 7
     - offer at the pin; second change applied, scan asked
     -

With four cores the changes' scans rank below the acknowledges. In the next
table every core changes its enables at -1 and 3 and acknowledges at 0. The
grant takes turns from core 0, so core 0's change has the tree in cycle 1
and holds core 0's acknowledge until cycle 3. The other cores' acknowledges
are applied in cycle 1 and take over the changes' pending scans.

.. list-table:: Four cores, group changes at -1 and 3 around their acknowledges
   :header-rows: 1
   :widths: 8 54 18 20

   * - Cycle
     - Cores
     - Tree
     - Offers at the pin
   * - -1
     - first changes at the pins
     -
     -
   * - 0
     - first changes applied, scans asked; acknowledges at the pins
     -
     -
   * - 1
     - cores 1 to 3 apply their acknowledges (age 0); core 0's waits
     - core 0
     -
   * - 2
     - core 0's acknowledge waits (age 1)
     - core 1
     -
   * - 3
     - core 0 applies its acknowledge in its select cycle (age 2); second
       changes at the pins
     - core 2
     -
   * - 4
     - changes of cores 0 and 3 applied, those of cores 1 and 2 wait
     - core 3
     -
   * - 5
     - core 1 picks; core 2's change waits
     - core 0
     -
   * - 6
     - core 1's change applied, core 2 picks
     -
     - core 1
   * - 7
     - core 2's change applied
     -
     - core 2
   * - 8
     -
     -
     - core 3
   * - 9
     -
     -
     - core 0

An event whose write lands during a scan's tree or read cycle leaves its new
summary in a register, and the select compares it with the tree's choice (by
priority, then line). When it is as good or better, it is taken without a
rescan. Without that rule, events at one per four cycles kept voiding the
rescans of an acknowledging core.

A line summary keeps a candidate flag and the best priority of each group's
pending, enabled vLPIs, whatever the group enables are, and a bit that says
which of the two ranks first. The tree reads a key per line, the best of the
enabled groups, which is formed from the summary under the enables of the
next cycle just ahead of the tree. For example, a line holding a group 1
vLPI at priority 2 and a group 0 vLPI at priority 20 has the key 2 with both
groups enabled and 20 with group 1 disabled. The key follows a mask request
in the cycle the request is applied, so a tree in that same cycle already
reads the new keys.

The select result must equal the key that the tree used. When it does not (a
write that raced the scan, for example), the summary is corrected from the
select result and the tree runs again. An offer can then be late, but it is
never wrong. A key may be better than its row (a lower priority value) but
must never be worse, because a line whose key is too poor would never be
picked. Because the summaries do not depend on the enables, a group-enable
change leaves no key too good or too poor, and no line needs to be read again.

A scan keeps the enables that its tree used, and its select works under
them, so a mask request applied during the scan leaves it consistent. Such a
request never meets the scan of an acknowledge of the standing offer past
its tree, which holds it in the link (see above), but it can meet any other
scan of the core. Its
pick is the best vLPI under the old enables. When no group has been enabled
since the tree and the candidate's group is still enabled, it is also the
best under the new ones, and it is taken. Otherwise the core scans again. A
request that enables a group asks for that scan at once, or in the select
cycle when it is applied in the read cycle, and one that only disables
groups leaves the choice to the pick. For example, with both groups enabled
a scan finds a group 0 vLPI at priority 5. A request applied in the scan's
select cycle that leaves only group 0 enabled keeps that pick, while one
that leaves only group 1 enabled makes the pick ask for a rescan.

Each core keeps the last select result, before the threshold test, as its held
candidate. An end of interrupt or a mask request that keeps the group enables
only changes the threshold, so it is decided with one compare. The request is
captured in cycle 0, the offer register is loaded in cycle 1, and the offer is
at the pin in cycle 2. The decision comes a cycle or more later when an
acknowledge's APR bit was set in the cycle before, while a crossed
acknowledge's bit or a marked acknowledge's bit is still owed, and in a
queued SGI event's turn. A mask request that changes the group enables voids the
held candidate and asks for the scan in cycle 1, because the keys take the
new enables at the end of that cycle. Its offer is therefore at the pin in
cycle 6 for a core alone. The scan ranks below the acknowledges of the other
cores and takes turns with their other requests, and each scan granted
ahead of it puts the offer a cycle later, to cycle 9 when all four cores of
the quad ask together. A restoring request right after a switch can have
its scan held for 2 cycles by the last two events that the queue held
through the switch ("Context switch"), and its offer is then at the pin by
cycle 8 for a core alone. These figures assume that no scan of the same core
is in its read, select or pick cycle when the request reaches the head of
the link. A scan that an acknowledge of the standing offer asked for holds
the request until its pick is decided. At worst that scan reads in cycle 1
and picks in cycle 3, the request is applied in cycle 4 and its offer is at
the pin in cycle 9 for a core alone. The hold lasts longer when the pick's
decision is left pending, for example by an acknowledge's APR bit set in the
pick cycle. Any other scan is handled at its pick as above, and for a core
alone the worst case is a scan in its read cycle whose candidate's group
the request disables: the pick in cycle 3 fails, the rescan has its tree in
cycle 5, and the offer is at the pin in cycle 9.

Once a residency request is in the link register, even behind another
request, the quad loads no offer for the core until ``LINE_DONE`` ends the
switch, only the withdraw of a standing one. An offer loaded in the cycle in
which the residency request is transferred was decided without it and is
still sent, one cycle later, before that withdraw. A request behind the
residency request would only update the mirror (an acknowledge is dropped),
but the link's ready falls in the cycle after the residency request, so in
practice the core's next request reaches the quad after the switch.
``LINE_DONE`` starts a scan of the new lines against the mirror as it then
stands, once the events that the queue held through the switch have left it,
so a restore that has already been applied leads to an offer without a
further request.

SRAM port of a core
-------------------

Each line SRAM is single-ported. Its port is arbitrated in a fixed order:

1. load and clean of a switch,
2. scan read,
3. write of a read-modify-write,
4. read of a crossed acknowledge, except in a select cycle that reloads the
   row buffer,
5. acknowledge write-back from the row buffer,
6. event read.

An acknowledge that waits for its write-back is safe, because the row buffer
holds the youngest copy of the line: an event on that line is modified from
the buffer, and a fence or clean waits for the write.

An event's read-modify-write reads in one cycle and writes in the next, and
never straddles a reserved scan read. Only one read-modify-write per line is in
flight. Where an event and an acknowledge meet on one line, the event's write
data is taken from the row buffer, so neither change is lost.

==================================  ===========
Use per delivered vLPI              Port cycles
==================================  ===========
event read                          1
event write                         1
acknowledge write-back              1
rescan read after the acknowledge   1
total                               4
==================================  ===========

A vLPI that is delivered and taken costs its core four port cycles, so at the
required rate of one event per four cycles to one core the port is full in the
worst case. Three rules keep it from overflowing. An event whose vLPI beats the
standing offer is offered from its modified row without a rescan, and one that
beats only the held candidate replaces it the same way. A rescan that cannot
beat the offer is skipped. Queued events for one line share one
read-modify-write. In practice many events fall under the last two rules and
leave free cycles for crossed acknowledges. During a switch the clean
and load own the port, and the core takes no events.

An event is taken two cycles after its write, and an earlier take can move
the row buffer to another line in between. The take therefore compares the
line of the event's best vLPI with the row buffer's line in its own cycle.
When they match, the best replaces the held candidate unless it is worse
(by priority, then slot), and a worse one starts a rescan. Otherwise it must
beat the held candidate by priority, then line. A decision left pending waits
while an acknowledge of the held candidate is on its way to the lines, and
the rescan that follows that acknowledge then decides the offer. A crossed
acknowledge of another vLPI does not hold it.

Event routing and credits
-------------------------

The router takes one event per cycle into its input register. It decodes the
kind, vPE and INTID, checks the INTID against the window (8192 to
8192 + 32 x ``LINES`` - 1, and below 16 for SGIs in the final revision, as
described under "Event routing of SGIs"), and drops and counts anything else
in ``RANGE_DROPS``. It then looks the vPE up in
the 16-entry residency map. An event for a resident vPE goes into its core's
queue, and any other event, including those for the two vPEs of a switch, goes
into the engine's queue.

Each destination queue sends while it holds a credit. A core's credits equal
the depth of its event queue in the quad (``CORE_EVT_DEPTH``, 4), and the
quad returns one credit for every event that the core takes from it. The
engine has ``ENGINE_EVT_DEPTH`` (8) credits. The credit loop to a core in an
east quad is about 8 cycles (router, two chain hops each way, the queue and
the response register), so four credits sustain one event every two cycles to
one core, twice what a core can take. This loop length is an estimate until
the RTL exists.

An event whose queue is full holds the input register, and with it the port,
until that queue has room. It never waits on another destination or a held
``dbl_ready``, and waits on a switch only in the rare case below. Events to
resident vPEs spread over the cores run at one per cycle, and at one per four
cycles to a single core. The chains carry no ready, because the credits
guarantee room.

Fences order the events of a switch. The start fence is queued for the core
when the switch starts, and the end fence for the engine's stream when the
switch is loaded. Both are described with the switch below. A chain or the
engine stream carries one message a cycle, and a fence that went first would
hold the port for a cycle whenever an event for the same chain or stream was
waiting. A fence therefore goes in a cycle in which no event leaves for its
chain or stream. Once it has been passed over 8 times (``FENCE_WAIT``) it goes
first and the event waits one cycle, so a busy chain delays a switch by at
most 8 cycles.

Non-resident events
-------------------

Events for a vPE that is not resident go to the engine, which reads the vPE's
table entry for its area base and merges the event into the pending beat in
memory. A merger entry holds a vPE, a pending beat, and the bits to set and to
clear, applied in arrival order. A second event for a beat that already has an
entry joins that entry and costs nothing. An entry is held for one memory round
trip, from the read address to the write of the modified beat, which is the
read latency ``L`` plus about 10 cycles of the engine's own pipeline. With
``E`` entries and events to different beats, the sustained rate is::

   R = E / (L + 10) events per cycle

With the 8 entries planned and ``L`` = 100 cycles, ``R`` = 8 / 110, about one
event every 14 cycles, or about 65 million events a second. Configure events
for a non-resident vPE are dropped, because software keeps the configuration
table in memory. ``+test=backpressure`` measures the rate, and the 10-cycle
overhead is an estimate until it does.

A merger read of a beat waits for any outstanding write to that beat, because
AXI does not order reads against writes.

Set-pending and clear-pending events both become operations of an entry, and a
later operation on a bit replaces the earlier one, so the latest event decides
each bit. A clear-pending for a vPE that is not resident clears the bit in
memory, a set followed by a clear of one vLPI leaves it clear, and a clear
followed by a set leaves it set. An entry holds four operations on different
bits. An event that needs a fifth waits in the engine's queue until the entry
has written its beat, and then opens a new entry behind that write.

Doorbell path
-------------

A set-pending event for a non-resident vPE asks for its doorbell when the
vPE's table entry has the doorbell enabled and not yet sent. The request only
sets the vPE's bit in a 256-bit vector, so a held ``dbl_ready`` never stops
events. The vector drains from the lowest set bit. For each vPE the path reads
the table entry for the doorbell ID and home core, marks the doorbell sent, and
passes the doorbell down an east-bound pipeline of repeater flops to the
``dbl_*`` pins on the east edge. A vPE gets at most one doorbell until it is
resident again, when the switch clears the sent bit.

A vPE that is switched out also gets its doorbell when it is enabled and any of
its lines held a candidate at the clean. Here a candidate is a vLPI that is
pending and enabled, whatever the mirror's mask and group enables, because the
residency request has already set the mirror to "mask all".

Context switch
--------------

The cluster runs one switch at a time. A residency request of another core
waits, in order of arrival and lowest core first among those that arrive
together.

1. The residency request reaches the quad, which withdraws the offer, resets
   the mirror and sends the request up the response chain. The top marks the
   core switching, treats the old vPE as non-resident from then on, sends later
   events for the old and the new vPE to the engine, starts the engine with
   ``ctl_sw_*`` and queues a start fence for the core.
2. Once the start fence has passed the core's queue, every event routed before
   the switch is in the lines. The quad then cleans with ``LINES`` row reads
   back to back, each returning the line's 32 pending bits. The engine collects them
   into 256-bit beats, applies the merger's entries for the old vPE, and writes
   each of the 8 beats as soon as it is full. The doorbell rule for the old
   vPE is applied at the end of the clean.
3. At the same time the engine reads the new vPE's tables in 8 groups, each one
   pending beat followed by its 8 configuration beats under one AXI ID, so a
   group returns in order. A line is assembled from a configuration beat and 32
   bits of a 256-bit holding register that keeps the group's pending beat, with
   the switch FIFO's and the merger's changes for the new vPE applied, and goes
   straight to the line bus. A line is sent only after its clean response.
   The staging buffer holds only lines that the quad cannot take yet. It makes
   one access a cycle. A fresh beat goes to the bus, and the buffer drains in
   the cycles without one.
4. When every line is loaded and every write response is back, the engine
   pulses ``ctl_sw_loaded``. In the same cycle the top marks the core resident
   and queues an end fence for the engine's stream. The engine forwards every
   event for the new vPE ahead of the fence as ``LINE_EVENT``, then sends
   ``LINE_DONE``. The quad takes events from its queue again only after
   ``LINE_DONE``, so the events for one vPE keep their order at both ends.
   The core's queue may then hold up to four events that were accepted while
   the engine was still forwarding, tens of cycles earlier when many were
   waiting. No scan of the core is granted until the last of them has left
   the queue, and the link takes no request while more than two are left,
   so the first offer of the new vPE counts them. Four events on four lines
   keep the link's ready low for 3 cycles more.

The clean runs back to back before any load reaches the core's port, so its
write round trip overlaps the read latency of the load. With read latency ``L``
and write latency ``Lw``, the phases end at about these cycles, counted from
the residency request at the pin.

=================================  ====================================
Phase                              Ends at about cycle
=================================  ====================================
clean, 64 row reads                75
last of the 8 write beats issued   80
last write response                80 + ``Lw``
last line loaded                   max(145, ``L`` + 85)
switch                             max(145, ``L`` + 85, 80 + ``Lw``)
=================================  ====================================

The requirement is 150 + ``L``. With ``L`` = ``Lw`` the margin is
min(5 + ``L``, 65) cycles. With a long latency the beats arrive after the clean
has freed their lines and stream straight to the bus, 72 beats and about 13
cycles of pipeline after the first returns. With a short latency the beats
arrive ahead of the clean, so most lines are parked in the staging buffer.
Arriving beats then take most of its single port until they stop, and the
buffer drains at one line a cycle, which ends at about cycle 145. The zero
latency case is the tight one, with about 5 cycles of margin. These cycle
counts are estimates until ``+test=switch_latency`` has run at ``+latency=0``
and ``+latency=100``.
The final revision adds the SGI beat to each switch, which moves these
figures by a few cycles ("Save and restore" under "Final revision").

A vPE whose table entry is not valid has no memory area, which is the case
for every vPE after a mesh reset until software reloads the table. A switch to
such a vPE reads nothing and loads every line with zero bytes (nothing enabled
or pending), and a switch away from it writes nothing. The switch FIFO's
events still reach the lines as usual.

Events for the outgoing vPE
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events for the old vPE go to the engine for the whole switch, and they always
take effect in its memory area, never in the new vPE's lines. The dispatcher
looks the old vPE up in the table and hands each set or clear to the merger,
like any non-resident event. While the clean has not yet passed the event's
beat, the merger entry waits, and the engine folds its operations into the
outgoing beat before that beat is written. Once the beat has been written, the
entry waits for the clean write's response and then does its own
read-modify-write. An operation for a line that the clean skipped stays in the
entry for that read-modify-write as well. A set-pending asks for the old vPE's
doorbell by the usual rule.

Take a switch from vPE A to vPE B with ``L`` = 100. A's pending beats are
written around cycle 50 and answered around cycle 150. A set-pending for A at
cycle 100 opens a merger entry that reads the beat after cycle 150 and writes
it with the bit set. B's lines never see it, and A's doorbell is requested if
it is enabled and not yet sent.

Reads against writes
~~~~~~~~~~~~~~~~~~~~

A read of a pending beat is never issued while a write to that beat is
outstanding, because AXI does not order them. The merger already waits for
its own writes and for the clean's. The load keeps the rule in three ways.

* A merge of the new vPE whose write would go out while the load runs writes
  nothing. The load applies the merge's operations to the lines, and the
  vPE's next clean writes them to memory with its other pending bits. Every
  merger write also waits while a load read is at the AXI read address pins.
* A merger write to the new vPE that was issued before the switch started can
  still be in flight when the load reaches its beat. The merger marks such
  beats in a registered vector, with the tracker of each write. Every merger
  write leaves a copy of its beat in the staging SRAM in the cycle it goes
  out, one row per write tracker (rows 56 to 63), and the load takes the beat
  from that row instead of reading it. The copy goes into the beat store once
  the clean has written its own beat from there, and the group is then
  forwarded like a beat of the same vPE, with the merger's operations for the
  beat applied again. Operations that are already in the copy are set or
  cleared a second time, which changes nothing.
* When a core goes back to the vPE it already holds, the load takes each
  pending beat from the engine's beat store instead of reading it. The
  configuration reads of a group wait until the clean has passed its beat. A
  beat with a skipped line, or with merger operations, is read from memory
  after the clean write's response.

The beat store keeps every outgoing beat of the switch, a row of 256 bits per
pending beat (1,024 flops at 32 lines), and the clean collects its responses
straight into it. Clean writes go out from the store in beat order with the
merger's operations applied on the way, so a write held up at the AXI pins
never loses a beat that the clean completes behind it. A single hold register
would be overwritten by the next beat when a clean write waited more than
about four cycles for the write channels.

Without the store a switch back to the same vPE waits for each clean write's
response before it reads the beat, and takes about 2 x ``L`` + 77 cycles (277
at ``L`` = 100). With the store it takes about ``L`` + 70 (170 at
``L`` = 100).

The copy keeps the second case inside the 150 + ``L`` bound. Before it, the
load's read of such a beat went out only after the write response, and the
switch could take ``L`` + ``Lw`` + 60 cycles (151 in the ``switch_latency``
run at 100 cycles). The load now waits only for the clean's write of the
same beat, which goes out in the first 80 cycles, and the end of the load
still waits for the write's response (below), which comes at most ``Lw``
cycles after the switch started. The bound therefore holds whenever ``Lw``
is at most about ``L`` + 140 cycles, and always with equal latencies. The
copies cost no flops, only rows of the staging SRAM that the lines do not
use, so ``LINES`` must stay at most 56 with them. A merger write waits for a
cycle in which the staging port is free of fresh lines and the load's copy
reads, and it goes ahead of the buffer's drain.

Two writes of one pending beat are never outstanding together either. Clean
writes use AXI ID 0 and merger writes IDs 8 to 15, and AXI may complete writes
of different IDs in any order, so memory could end with the older copy. A
merger write always follows its own read of the beat, and the rule above keeps
that read behind a clean write of the beat. A clean write while a merger write
of its beat is outstanding is ruled out by the load. When the load of a vPE
ends, the merger frees every entry of that vPE that has not read its beat,
because the load has already applied the entry's operations, and the load does
not end while an entry of the vPE is reading or writing or a write of the vPE
is unanswered. A switch that leaves its core idle loads no vPE and frees no
entry, because the entries of the vPE it removes may already be reading their
beats. A resident vPE thus has no merger entry and no merger write in flight
when its clean starts. A merge that read its beat just before the switch
holds the end of the load only until its read data is back, at most about
``L`` cycles after the switch started.

The cycle counts of this section come from a directed simulation of the
cluster that is not one of the bench's runs, so they are estimates until the
bench covers a switch back to the same vPE. A switch with a merge write in
flight is covered. ``switch_latency`` at 100 cycles takes one beat from a
merger copy and measures 89 cycles beyond the read latency, and
``switch_race`` takes one as well.

Memory layout of a vPE area
---------------------------

Each vPE has a 4 KB area at the base in its table entry. The offsets and byte
layout are given under "Memory" in the interface document. The configuration
bytes take 32 x ``LINES`` bytes, which is ``LINES`` beats of 32 bytes (64
beats, 2 KB, at 64 lines). The pending bits take 32 x ``LINES`` bits, which is
``LINES`` / 8 beats (8 beats, 256 bytes), and each pending beat covers eight
lines. The final revision adds one SGI save beat at offset 0x900.

A switch therefore reads ``LINES`` + ``LINES`` / 8 = 72 beats and writes
``LINES`` / 8 = 8 beats, which is the 80 beats of the requirements. The
final revision adds one beat each way ("Changes against the requirements"
under "Final revision"). The cluster writes only pending bits
and the SGI save beat, never a vLPI's configuration.

Register-ring node
------------------

The ring node connects the cluster to the chip's register ring. Requests arrive
on ``ring_in_*`` on the west edge and responses leave on ``ring_out_*`` on the
east edge, both on ``ring_clk`` with a 4 ns budget. The ring has no ready, so a
ring master keeps at most four requests outstanding, and each asynchronous FIFO
is four entries deep with Gray-coded pointers. The ring side holds only the
input and output registers and the ring halves of the FIFOs. Decoding, the
registers and the vPE-table window are on the mesh side, and the table window
reaches the engine's SRAM through ``ctl_tbl_*``. The mesh half of the crossing
stays on the ungated clock trunk so that a ring request can wake an idle
cluster.

The ring side keeps the address of every outstanding request, so it can
answer without the mesh side. A request that arrives while the mesh side is
down is answered at once with an error. When the ring side sees the mesh side
go down, it answers every forwarded request that it has not answered yet with
an error, in order. That covers a request still in the request FIFO, one held
by the mesh side and one whose response waits in the response FIFO. The mesh
side answers a request within about five mesh cycles of its arrival, so a
response written before the reset took effect can still come back with its
data. Either way every request gets exactly one response.

Resets
------

``mesh_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronised at the top in its own clock domain and pipelined to the
partitions, which see a synchronous reset. What each reset alone does is
listed under "Resets" in the interface document. In short:

* While a domain is in reset, every port behind it holds ready low and every
  valid output low, so no transfer is accepted or sent.
* A mesh reset clears the residency map, queues, summaries, offers, doorbell
  vector, counters and any switch in progress. The line SRAMs keep their
  contents, but no core is resident afterwards, so the next switch of each
  core starts from no vPE and nothing is cleaned. Pending bits that were only
  in the lines are lost, and software must restore them.
* The vPE table SRAM powers up with random contents, and a reset in the middle
  of traffic can leave doorbell-sent bits set, so the engine is released first
  after a mesh reset and writes zero to all 256 entries, one a cycle. It holds
  ``ctl_tbl_req_ready`` low until the clear has ended, which is 257 cycles
  after its own reset is released. The quads and the top
  logic stay in reset until that ready rises, so for the length of the clear
  the cluster behaves as in reset: ``evt_ready`` and ``cpu_req_ready`` are
  low, no valid leaves the cluster, and ring requests are answered with an
  error. Software reloads the table afterwards.
* Each partition has its own flop at the end of the reset pipeline. The flops
  carry a keep attribute so that synthesis never merges them, because each
  one is placed near its own partition.
* The AXI interconnect port is reset with ``mesh_rst_n``, which is an
  integration requirement, so no transaction survives a mesh reset on either
  side.
* A reset of either domain holds both halves of each ring FIFO. A handshake
  releases them together once both pointer pairs are zero, so neither side
  replays old entries. The ring node answers requests with an error while the
  mesh domain is in reset.
* Every clock-gate enable includes the synchronised reset, so a reset reaches
  every flop even when the cluster is idle.

The first access after a reset ends is served normally. The ring side learns
that a mesh reset or table clear has ended through a synchroniser and the
handshake of the crossing, so a ring request can still be answered with an
error for up to eight ring cycles after ``evt_ready`` rises. The bench checks each
reset alone in mid-traffic and an access in the first cycle after it ends.

Floorplan
---------

The die is 606.336 x 281.472 um, an aspect ratio of 2.15. Each partition's
outline comes from its placed area (cells, taps and SRAMs) at its
utilization target (quad 50%, engine 52%), and the top places them with
12 um channels. The derivation is under "Outlines for the RTL freeze", and
the earlier ones in the run records "Quad outline" and "Outlines for the
placed netlists".

===================================  =======  ===========================  =======
West to east                         um       South to north               um
===================================  =======  ===========================  =======
west port-buffer strip (AXI)         10.368   south strip                  5.208
engine and top-logic column          114.912  Q2 and Q3                    129.6
channel                              12.0     central channel              11.88
Q0 and Q2                            225.936  Q0 and Q1                    129.6
channel                              12.0     north strip                  5.184
Q1 and Q3                            225.936
east strip (doorbell, ring out)      5.184
width                                606.336  height                       281.472
===================================  =======  ===========================  =======

The west strip is twice the others, because the 698 AXI signals cross it
from their pins to the engine's west edge with a port buffer each: at 5.184
um the top's global route overflowed there in 6,590 g-cell edges, on every
layer, although each AXI pin stands within about 1 um of its engine pin
(run record "Top on the globally routed partitions' views").

The strips and channels are rounded to the M5 track pitch (0.048 um) in x and
the common M4 and M6 pitch (0.192 um) in y, so that every partition, mirrored
or not, stands on the top's tracks.

Outlines for the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most misses of the first full pass to GDS and sign-off are in placement,
clock trees, routing and port budgets, and the equivalence checks pass.
Four RTL changes were made before the freeze and one after it (the last
row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault
     - Found by
   * - quad core
     - an event take read a flag registered when the event was staged,
       which an earlier take could leave stale by moving the row buffer, so
       a worse vLPI could replace the held candidate; and a pending decision
       had no crossed-acknowledge guard, so the acknowledged vLPI could be
       offered again (now the rules under "SRAM port of a core")
     - ``switch_context`` from the netlist simulation's second random start
   * - quad core
     - an acknowledge one cycle behind an acknowledge of a crossed offer
       waited for that one's write and rescan, and its offer came 10
       cycles after it (now the rule under "Scan pipeline and the 9-cycle
       bound")
     - ``switch_context`` at traffic seeds 19 and 43
   * - engine
     - AXI error responses waited in a 3-bit backlog that saturated at 7,
       so some could go uncounted in ``AXI_ERRORS``; the count of 0 to 2
       error responses of each cycle now goes to the top's counter
     - reading the RTL, then the ``backpressure`` run's error phase
   * - engine
     - a switch that loaded no vPE freed the merger entries of vPE 0 (its
       command's vPE field), one of them in the cycle its read went out, so
       a later event wrote the beat again under a second ID
     - ``workload`` at traffic seed 135
   * - quad clean, engine switch, merger and switch FIFO, top residency map
     - wrapper gates covered registers with enables of their own, so Yosys
       put a second gate behind them (58 quad flops, 662 engine flops and
       144 top flops behind two leaf gates), and the tree builder balanced
       every branch to that depth. The registers now run on the parent
       clock with the wrapper's enable folded into their own, which changes
       the clock structure and no cycle
     - the quad's tree (a delay chain of twelve buffers on its ungated
       line branch, run record ``quad-frozen-grt``) and flat timing on the
       final netlists (1,115.9 ps of insertion against 600 ps, run record
       ``top-frozen-route``)

The RTL is frozen at commit c4016db. A later change needs a reason from a
sign-off report, a review finding or a failing test, and is listed here.

.. list-table:: Changes since the freeze
   :header-rows: 1

   * - Unit
     - Fault
     - Found by
   * - quad scan and links
     - the tree was granted in turn among acknowledging cores, so an
       acknowledge that had waited two cycles for an event's write could
       lose the grant to two later ones, and its offer came 10 cycles after
       it; the oldest request now goes first (the cycle table under "Scan
       pipeline and the 9-cycle bound")
     - ``switch_context`` at traffic seed 105
   * - engine merger, switch and line bus
     - the load of a vPE with a merger write of one of its pending beats in
       flight read that beat only after the write response, so the switch
       took the write latency beyond the 150 + ``L`` bound; every merger write
       now leaves a copy of its beat in the staging SRAM, and the load takes
       the beat from there (now the rules under "Reads against writes")
     - ``switch_latency +latency=100``, 151 cycles against 150
   * - quad scan
     - the select stage's one-hot core select steered the 1,024 row bits of
       the four cores from one register, behind three buffer levels, and the
       stage missed setup by 72.4 ps; each 32-bit slice of the row now has
       its own copy of the select register, which changes no cycle
     - sign-off timing of the routed quad (run record
       ``base-route-converged``), review finding R15
   * - quad core, final revision
     - the SGI best was written from the next state of the 16 SGIs, so the
       queue head's decode, the SGI update and the 16-way minimum ran in one
       cycle; the register now takes one compare of the changed SGI against
       it, or a search of the flops in the next cycle, and a clear or
       configure of the SGI best offers a cycle later (now the rules under
       "SGIs of a core" and "Candidate 64")
     - the final quad's placement report, setup -226.1 ps in the SGI best
       path (run record "The final revision placed in the base outlines")
   * - quad core, final revision
     - the SGI flops ran on a wrapper gate of their own while their fields
       keep their value in most changes, so synthesis put gates of their
       own behind it: two gating levels where the clock plan allows one,
       and the outer gate drove 96 sinks unbuffered (818 ps of slew). The
       flops now run on the core's clock with the wrapper's enable folded
       into their own, which changes the clock structure and no cycle, as
       the wrappers' change before the freeze did
     - the final quad's tree stage, setup -242.3 ps and hold -411.5 ps at
       the SGI flops (run record ``final-quad-route``)
   * - quad core, final revision
     - a queued SGI event left only in a cycle without a request, so a core
       that sent a request in every cycle held its queue, and through the
       queue's credits the event port; it now takes the cycle after one in
       which a request held it (now the rules under "Candidate 64")
     - a directed run at the pins, the event port held for 1,892 cycles
   * - quad core
     - a mask request that enabled a group in the cycle after one that
       disabled both had its rescan cleared at once, since the mirror still
       held no enable, so the core did not scan when it lost the grant; the
       enables that the request leaves now decide
     - a directed run at the pins, the best vLPI not offered
   * - quad core
     - an acknowledge on a core with no vPE was applied to the old vPE's
       row, whose summary then offered its vLPIs; it is now dropped
     - a directed run at the pins after a switch to none
   * - quad core
     - the standing offer changed when an offer was loaded, not when it was
       taken, so an acknowledge that crossed a re-offer of its INTID cleared
       it and no withdraw followed; it now follows the taken messages
     - a directed run at the pins, a second delivery
   * - quad core
     - an acknowledge behind a crossed one waited for that one's
       read-modify-write and asked for the tree at age 2, so three cores
       doing so needed three tree cycles in two; neither waits for the other
       now, and only acknowledges of the standing offer or the held
       candidate ask for a scan (the cycle table under "Scan pipeline and
       the 9-cycle bound")
     - a directed run at the pins, offers 10 and 11 cycles after the
       acknowledges of three and four cores
   * - quad core and scan
     - a mask request that changed the group enables during the read,
       select or pick cycle of an acknowledge's scan voided its pick, and
       the rescans of several cores did not fit the tree in time; such a
       request now waits in the link until that pick is decided, and the
       scans of mask requests no longer go ahead of acknowledges (the cycle
       tables under "Scan pipeline and the 9-cycle bound")
     - ``ack_mask_scan`` phase 6, offers 13, 17 and 19 cycles after the
       acknowledges of two, three and four cores

The outlines follow from the placed area (cells, taps and SRAMs) at each
utilization target, read by ``make check-utilization`` with the port
buffers in place (quad 50.7% in 220.32 x 129.6 um on the frozen RTL, engine
52.9% in 114.912 x 123.12 um on the RTL of 35e4bdc, one gate input short of
the frozen engine). The quad keeps the height that its SRAMs
set and takes its width from the placed area, and the engine keeps its
width and takes its height. Each is sized for about half a percent under
its target, since the cell area moves by that much between placements::

   quad height   = 2 x 46.8 (SRAMs) + 2 x 2 (halos) + 32.0 (rows) = 129.6 um
   quad width    = 219.456 um core x 50.7% placed / 49.5% = 224.78 um core,
                   + 0.864 um = 225.64 um, 225.936 um on the 0.432 um grid
   engine height = 122.58 um core x 52.9% placed / 51.5% = 125.91 um core,
                   + 0.54 um = 126.45 um, 127.44 um on the 2.16 um grid
   die width     = 10.368 + 114.912 + 12.0 + 2 x 225.936 + 12.0 + 5.184 = 606.336 um
   die height    = 5.208 + 2 x 129.6 + 11.88 + 5.184 = 281.472 um, 2.15:1

These give 49.4% for the quad and 51.1% for the engine on the same
placements, and the top's outline of 606.336 x 281.472 um is the figure for
the limits. The engine's taller outline stays within the west column
beside the two quad rows. Before the freeze the outlines were 220.32 x
129.6 um (quad) and 114.912 x 123.12 um (engine), at 49.5% and 51.6% on the
netlists of 02ff377.

::

   +-----+---------+--+--------------+--+--------------+----+
   |     | top     |  | Q0 (R0)      |  | Q1 (R0)      |    |
   |  w  | logic   |ch| links 0-3    |ch| links 4-7    | e  |
   |  e  +---------+  +--------------+--+--------------+ a  |
   |  s  |         |   central channel: clock, doorbell | s  |
   |  t  | engine  |  +--------------+--+--------------+ t  |
   |     | AXI     |ch| Q2 (MX)      |ch| Q3 (MX)      |    |
   |     |         |  | links 8-11   |  | links 12-15  |    |
   +-----+---------+--+--------------+--+--------------+----+

Quad
~~~~

The quad is 225.936 x 129.6 um, sized for 49.5% utilization as placed on the frozen base RTL. Its four
line SRAMs (33.25 x 46.8 um) sit in the corners, flush with the north and south
edges, with their pin edges toward the center, and the west pair is mirrored
(MY). The scan and the row buffers sit between them, so the four 256-bit rows
meet over the shortest distance. The band between the north and south SRAMs
keeps 32 um of rows after the 2 um halos, which also carries the west and
east chain pins. The height grew from 112.32 um when the line summaries
became per group, because a wider quad would have stretched the top to
about 2.6:1::

   129.6 = 2 x 46.8 (SRAMs) + 2 x 2 (halos) + 32.0 (rows), a multiple of 8.64

The tag SRAM sits near the channel edge. The final revision must fit the same
outline at about 55%.

The quad's ports follow the data flow. The four CPU links (288 pins) are on the
north edge, in core order from west to east. The event, line and response
groups enter on the west edge and leave on the east edge (345 pins each, about
3 per um of the band between the SRAMs). Clock, reset, ``quad_id`` and scan are at the
center of the channel edge, which faces the central channel.

Q2 and Q3 are the same macro mirrored about the x axis (MX), so their links
face the south edge and their channel edge faces the central channel.
Events and lines enter Q0 and Q2 on the west edge and pass through to Q1 and
Q3 across the 12 um channel, so no wide bus runs along a channel.

Engine and top logic
~~~~~~~~~~~~~~~~~~~~

The engine is 114.912 x 127.44 um, sized for 51.5% utilization as placed, behind the west port-buffer strip in
the south half of the west column, with its AXI ports on its west edge, its
line and response ports on its east edge toward Q2, and its control ports on
its north edge toward the top logic. The top logic fills the rest of the west
column (about 115 x 144 um inside the strips), with the event, ring-in, clock,
reset and test pins on its west edge.

Top routing
~~~~~~~~~~~

Every top pin has a buffer at the top level in the port-buffer strip along its
edge. The top may route over a partition only on M7, which is vertical, so
every horizontal top net runs in a channel or a strip. Every channel between
partitions is at most 12 um wide. Partitions use M1 to M6, the top M1 to M7,
and M8 and M9 carry power.

Clocking
--------

``mesh_clk`` enters on the west edge and is distributed in three parts: the
top's trunk, each partition's root gate with its distribution tree, and one
level of leaf gates beside the registers they clock. Every register of a
partition sits behind exactly two gates, its partition's root gate and one
leaf gate, so the tree builder has nothing to balance by delay chains. The
last full pass showed why this matters. The tree builder balanced the quad's
ungated line branch against core branches that passed up to three gates, with
a chain of twelve delay buffers (270 ps), and the top then balanced its own
registers to the partitions' flops at about 1 ns. Flat insertion was
1,115.9 ps and skew 314.2 ps.

Budget
~~~~~~

The budget is for the slow corner, flat through the hierarchy, from the
cluster's ``mesh_clk`` pin to the clock pin of a register.

================================================================  ===
Segment                                                           ps
================================================================  ===
entry buffer and trunk to the split point in the central channel  100
trunk branches to the five partition clock pins and top groups    100
partition clock pin to root gate output (gate beside the pin)     50
root gate to leaf gates (distribution tree, at most four stages)  130
leaf gate and its net (no buffer below a leaf gate)               50
sum of the segments                                               430
routing and extraction margin                                     70
insertion delay, target (limit 600)                               500
================================================================  ===

A BUFx12 stage on M5 with about 80 um of wire costs about 30 ps at the slow
corner, and an ICG about 45 ps with a local load. The quad's farthest leaf lies
about 240 um (Manhattan) from its clock pin at the center of its channel edge,
which four stages cover.

=========================================================  ==
Skew contribution                                          ps
=========================================================  ==
within a partition (same depth, leaf gates sized to load)  40
between trunk branches                                     25
variation on the paths that two registers do not share     30
flat skew (limit 100)                                      95
=========================================================  ==

The top's trunk takes each partition's measured insertion delay as the
latency of its clock pin, and the top's own registers are balanced to the
partitions' registers, so a path across a partition boundary launches and
captures within the skew budget. At the fast corner every delay scales by
about one half, and hold across the boundary then needs only the skew and the
register's own hold time, not a delay chain at the port.

Gating levels
~~~~~~~~~~~~~

========================================  ======================================
Registers                                 Clock path
========================================  ======================================
partition registers with an enable        root gate, one leaf gate
partition registers without an enable     root gate, one balancing buffer pair
pass-through and link input registers     own valid gate on the ungated net
reset synchronisers, wake, ring crossing  ungated net, one balancing buffer pair
SRAM clock pins                           root gate, the SRAM's own gate
top registers                             trunk branch, one leaf gate
========================================  ======================================

A gate never sits behind another leaf gate. Where an RTL wrapper gate covers
registers that also have enables of their own, those enables become part of
one leaf gate's enable instead of a second gate. The pass-through and link
input registers cannot sit behind the root gate, because their valid inputs
would then have to open it in the cycle they arrive, and the root gate beside
the clock pin is clocked about 200 ps ahead of the registers. Their branch is
one gate shallower, and a buffer pair at the ungated net matches the root
gate's delay. That pair and the one at the root's own registers are the only
balancing delays.

Placement of the tree
~~~~~~~~~~~~~~~~~~~~~

Each partition's clock pin is at the center of its channel edge, where the
trunk branch arrives, and the root gate is placed beside it. A leaf gate that
clocks more than 24 registers, or registers spread over more than 20 um, is
split into copies with the same enable, each placed at the center of its group
of registers. A leaf gate then drives its registers directly.

Inside a partition the loads of the clock pin and of the root gate fall into
four groups: the leaf gates behind the root gate, the root gate's own
registers (on a copy of the root gate), and the ungated net's gates and
registers (each behind a buffer at the pin). The tree builder builds one tree
per group from the pin, and each group is then brought to the mean arrival of
the latest one by delay buffers at its root. Behind a gate the delay goes
after the gate, so that it stops in idle. These delays replace the delay
chains that the tree builder inserted between gated and ungated branches.

At the top, the partitions' clock pins hang on a trunk of buffers along the
clock pin's row in the central channel: a chain from the pin to a split
point between the two quad columns, a branch to each column, and a chain to
the engine. Every partition counts at its pin's arrival plus the middle of
its timing view's shortest and longest clock-tree paths. The top's own
groups hang on the last buffers of the two quad columns, at the end of the
trunk, and the matching delay of the top's gates goes ahead of the gate.
The trunk's delay is mostly wire, which is the same at every corner, while
a matching chain is all cell delay and shrinks by about half at the fast
corner. Groups tapped early on the trunk behind long chains therefore ran
early at the fast corner, and the quads' ``cpu_req_data`` inputs, whose
budget counts from the top's mean-arrival register, missed hold by 31 ps.
On the trunk's ends they share its wire with the quads (run record
``top-trunk-ends``).

The trees' upper nets are estimated on M5 and routed on M5 and M6. The leaf
nets are short and route as signals on M2 and M3, so their estimate uses the
signal layers' resistance. ``ring_clk`` has its own small tree to the
ring-side flops of the ring node.

The figures are judged at the tree stage of each partition, and then on the
top over the partitions' tree views, before any routing: flat insertion and
skew, port skew, hold at the quads' inputs and idle power. At the tree stage
the trunk reaches the partitions' clock pins about 297 ps (quads) and
303 ps (engine) after the cluster's pin, the quad's registers are 201 to
279 ps behind its pin and the engine's 205 to 277 ps, and the flat
insertion is 581.5 ps against 600 (run record ``base-route-converged``).
The trunk runs about 40 ps for each 80 um of M5, so the budget's 200 ps for
the top is missed by about 100 ps, which the partitions' trees make up. The
flat skew is 102.7 ps at the slow corner and 120.4 ps at the fast one, so
it is not yet within budget.

Clock gating
------------

Every register group with an enable is behind a clock gate: an RTL wrapper for
the summaries per group of lines, the row buffers, the FIFOs, the pipelines and
the SRAM clock pins, and Yosys ``clockgate`` for the remaining enabled flops,
so that at least 90% of flops are gated. Yosys is given the synchronous reset
as part of each enable, so the gate opens for a reset as well.

A wrapper covers only registers that have no enable of their own. Where a
group's registers do have one, as in the quad's clean sequencer or the
engine's merge buffers, the group's enable is ANDed into each register's
enable and the registers are written on the parent clock. Yosys then makes
one gate per distinct enable on that clock, instead of a second gate
behind the wrapper. ``make check-clock-depth`` traces every register's
clock through the synthesised netlists of all three levels and fails when a
register sits behind two gates other than its root or region gate.

The partition root gate closes when nothing is queued or switching. A few
hundred flops stay on the ungated net: the link, event, line and response
input registers behind their own valid gates, the reset synchronisers and
pipeline, the wake logic and the mesh half of the ring crossing. Every gate
enable includes the synchronised reset, so a reset reaches every flop. In the
idle run (``+test=idle``, residency steady, no events) only the trunk, the
ungated nets and leakage remain, and standard-cell idle power must be at most
15% of the workload's. The idle ratio and the gated-flop share are measured
from bench activity for both revisions.

Power
-----

The cluster has a single supply. The partitions have M1 and M2 rails and M5
and M6 straps, and the top adds M7 and an M8/M9 mesh. The top's sources are the
package bumps over the block, modelled as points on M9 on a 50 um grid per
rail.

The 3% static IR-drop limit is shared between the levels because their drops
add, with 1% inside a partition and 2% in the top. The analysis uses the
specification's macro powers.

=======  ======================================  =================
Level    Macros                                  Macro power, mW
=======  ======================================  =================
quad     4 x 64x256 at 1.5, 1 x 64x28 at 0.4     6.4
engine   1 x 64x256 at 1.5, 1 x 256x64 at 1.0    2.5
cluster  4 quads and the engine                  28.1
=======  ======================================  =================

Test
----

ASAP7 scan flops have no reset pins, so every reset is synchronous. Flops are
swapped to ``SDFH`` cells after the floorplan and stitched by location after
global placement. There are 12 chains, and no chain mixes clocks.

======  ==================
Chains  Where
======  ==================
8       two in each quad
2       engine
1       top, mesh domain
1       top, ring domain
======  ==================

Clock-gate test enables come from ``scan_en``. No chain ends on the first
stage of a synchroniser. In the ``shift`` mode both clocks run at 10 ns with
``scan_en`` high, and the scan ports have a 4 ns budget.

Timing budgets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 30 ps of
uncertainty, and hold at the slow and fast corners with 8 ps. SLVT cells are
limited to 25% of cells.

The select stage after a row read is the tightest path. Its budget is::

   1,111 - 30 (uncertainty) - 252 (SRAM clock to data)
         - 40 (flop setup) - 20 (clock OCV) = 769 ps

The SRAM's clock to data is 218 ps in its typical-only view, and 252 ps with a
10% derate for that view and 5% OCV. We design the select logic to 730 ps and
keep the remaining 39 ps as margin for local skew between the SRAM clock pin
and the offer register. The threshold is formed in cycle 3, so the select compares
against one value. The final revision adds nothing to the select. Its SGI
term is a 6-bit minimum ahead of the decision's compare in the pick stage.

Port and boundary budgets follow the same sum.

==========================================  ========  ==================================
Path                                        Outside   Left inside, about
==========================================  ========  ==================================
CPU links                                   555 ps    470 ps
event port                                  500 ps    520 ps
AXI and doorbell                            445 ps    575 ps
ring                                        4 ns      5.9 ns
partition boundary, register to register              a cycle less register overheads
quad chain ports (event, line, response)    631 ps    450 ps
==========================================  ========  ==================================

The CPU link budget leaves about 470 ps inside the cluster, so the quads' link
registers sit just behind their north edges. Every partition port is
registered inside the partition, so each boundary crossing gets a whole cycle
less the register overheads. Port budgets count from the mean clock arrival at
the registers.

The quad's chain registers are the exception. The register that takes an
event, a line or a response also drives the chain's output on the far edge
and the four cores, so it stands near the middle of the quad, and each chain
port keeps 450 ps inside. "Timing constraints" derives the figures.

These budgets rest on the typical-only SRAM view and on estimated clock
figures. They are estimates until placed timing exists.

Final revision
--------------

The final revision adds direct injection of virtual SGIs. It waits on the
interface approval of a hypervisor partner, so both revisions are delivered,
and both are built from one source. The outline, pins, partition ports, the
9-cycle bound and every target stay as they are. The partition ports and pins
of the base already carry the SGI traffic: event kind 3 at the pin, index 64
on the event chains and the line bus, and the ``RSP_SGI_SAVE`` response. The
formats, the SGI state and the outcome of colliding requests are given under
"Virtual SGIs" in the interface document. This section explains how they work.

Revision parameter
~~~~~~~~~~~~~~~~~~

``vrd_cluster``, ``vrd_quad`` and ``vrd_engine`` take a parameter
``REVISION`` with the values ``"base"`` and ``"final"``. Its default is
``vrd_pkg::REVISION``, which is ``"final"`` when the define
``VRD_REVISION_FINAL`` is set and ``"base"`` otherwise, so a build chooses
the revision in that one place (``make REVISION=final`` passes the define to
synthesis and to the bench). The top passes its own value to the four quads
and the engine, so a netlist never mixes revisions. Every piece of SGI logic
sits in a generate block on ``REVISION == "final"``, and the base revision
must elaborate to exactly the logic of the base RTL, which is what keeps the
base's bench, mutant and coverage results. How that was checked is given
under "Size" below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Unit
     - ``base``
     - ``final``
   * - event router
     - drops every event of kind 3 and counts it in ``RANGE_DROPS``
     - takes kind 3 with INTID < 16 and operation 0 to 2, routes it like a
       vLPI event with index 64
   * - quad core
     - no SGI state
     - 16 SGIs in flops, the SGI best and its term in every offer decision,
       acknowledges and ends of interrupt of SGIs, the SGI save at the clean
       and the SGI restore from the line bus
   * - engine
     - no SGI beat
     - the SGI beat in the beat store, the switch and the merger, one more
       write and one more read per switch
   * - registers
     - ``ID`` reads 0x5652_4400
     - ``ID`` reads 0x5652_4401

SGIs of a core
~~~~~~~~~~~~~~

Each core holds 16 SGIs (INTID 0 to 15) of its resident vPE in flops. An SGI
has the same byte as a vLPI (priority 7:3, pending 2, group 1, enable 0) and,
unlike a vLPI, an active bit of its own, so a core has 144 SGI flops and a
quad 576. The active bit is there because an SGI has the full state machine
of pending, active and pending-and-active in the reference documents, while
an LPI has no active state. The APR alone would keep an active SGI from being
offered again as long as its priority stays put, but a configure event that
raises the priority of a pending-and-active SGI would let it preempt its own
handler. With the bit, an active SGI is never offered, whatever its priority.

An acknowledge of SGI n clears its pending bit, sets its active bit and sets
the APR bit of its group priority as it stands when the acknowledge is
applied, like a vLPI. An end of interrupt that names SGI n clears its active
bit, and it clears the lowest set APR bit as every end of interrupt does. An
SGI that is set pending again while active is pending-and-active and becomes
eligible at its end of interrupt.

Next to the flops each core keeps the SGI best, a register with the number
and priority of the best SGI that is pending, not active, enabled and in an
enabled group, by priority and then by number. It is kept up to date in one
of two ways:

* An SGI event taken from the queue, or an end of interrupt, changes one
  SGI, and the new state of that SGI is compared with the register in the
  same cycle. No SGI that stayed as it was can beat a current best, so one
  compare is enough. Each SGI's rank against the register is worked out
  from the flops in every cycle, as it stands, once set pending and once
  its active bit is cleared, so the SGI number of the queue head or of the
  request only selects a rank. The queue head is ranked in every cycle as
  if it were an SGI event, and its decode only decides whether the result
  is used. An acknowledge of an SGI other than the SGI best leaves the
  register as it is.
* Every other change marks the register stale: a clear, configure or
  acknowledge of the SGI best itself, new group enables, and the clear, the
  load and the line-bus events of a switch. In the next cycle, the search
  cycle, the register is written from the flops through the 16-way minimum,
  four levels of compares. Each SGI's eligibility has a flop of its own for
  the search, written with the SGIs and the group enables.

Neither path puts the 16-way minimum behind the decode of the queue head
or of a request, and neither is on the loop through the line summaries. A
change in a search cycle needs a search of its own in the cycle after.

Candidate 64
~~~~~~~~~~~~

The SGIs are the scan's 65th candidate, with index 64 after the 64 line
indices, but they do not enter the tree. The tree, the row read and the
select work as in the base revision. The SGI best comes in where an offer is
decided: in the pick, in the take of an event and in the decision of a
request. A vLPI candidate is offered when its priority is below both the
threshold and the SGI best's priority, and otherwise the SGI best is offered
when its priority is below the threshold. Every decision reads the SGI best
from its register in its own cycle, as it already reads the mirror, so a
scan never offers from an older view of the SGIs.

The register is written at the end of the cycle in which the SGIs change,
or at the end of the search cycle after it, so a decision in either cycle
still sees an older value. Two rules cover those cycles. No decision in
them offers an SGI, and one that would have done so leaves the offer
register as it is. Every change of the SGIs or the group enables, and every
search cycle, also leaves a decision owed from the held candidate. It is
taken in the first cycle in which no scan of the core is in flight or owed,
so it follows the pick of a scan that was under way at the change, and it
replaces or withdraws a standing SGI offer that the change made ineligible.
Until then an acknowledge of that offer is applied like one of a vLPI that
is no longer pending. Without the first rule, an
SGI set and then cleared in the next cycle is offered after its clear (a
counterexample of the pipeline model). The second rule covers the case that
the review found (V1). Take mask 31, no APR bit set, vLPI 8300 held at
priority 10 and no offer standing. A scan starts, and SGI 2 at priority 6 is
set in its tree cycle and cleared in its read cycle. A pick that compared
8300 with an SGI term taken in the read cycle would offer nothing, and
nothing would decide again until an unrelated event.

Take vPE 5 on core 2 with mask 31, nothing active, vLPI 8300 pending at
priority 6 and SGI 3 pending at priority 6, both in group 1. The SGI best is
6, so 8300 does not pass (6 is not below 6), and the pick offers SGI 3. Its
acknowledge sets APR bit 3, so the threshold becomes min(31, 6) = 6 and
8300 waits. The end of interrupt naming SGI 3 clears its active bit and APR
bit 3, and 8300 is offered from the held candidate, at the pin three cycles
after the request.

Where an SGI and a vLPI have the same priority, the SGI is offered first.
The reference documents rank pending interrupts by priority alone and say
nothing about equal priorities, so the order among them is ours to choose.
We keep the order that the cluster already uses for vLPIs, priority first
and then the lower INTID, across all candidates, and every SGI has a lower
INTID than every vLPI. The rule also costs the least logic, because the
vLPI side then needs only a strict compare with the SGI best, as with the
threshold.

The held candidate stays the core's best vLPI whatever the offer is, so the
fast decisions take the better of the held candidate and the SGI best. An
end of interrupt that names a vLPI, and a mask request that keeps the group
enables, are decided in cycle 1 as before and are at the pin in cycle 2. An
end of interrupt naming an SGI changes the SGI best in cycle 1, so its
decision is in cycle 2 and the offer at the pin in cycle 3. It never needs a
search, because clearing an active bit can only make an SGI eligible. An
acknowledge of an SGI sets its APR bit in cycle 1, and the thresholds follow
in cycle 2 as after any acknowledge, so its decision is in cycle 3 and the
offer at the pin in cycle 4. The search that an acknowledge of the SGI best
needs runs in cycle 2 beside the thresholds, so it costs no cycle. When a
scan of the core is owed or in flight, its pick decides
first, and the offer is at the pin within the 9 cycles of an acknowledge of
a vLPI. No SGI request needs the SRAM port, so an acknowledge that names an
SGI other than the standing offer (one that crossed a newer offer) is
applied to the flops directly and takes no read-modify-write.

An SGI event takes its core's queue and credits like a vLPI event. It leaves
the queue from its head, no earlier than the write cycle of the
read-modify-write ahead of it and never in a cycle in which a request other
than an acknowledge of a vLPI is applied, so a request's decision never meets
an SGI event's change. A request in the link holds it for one cycle at most.
In the next cycle the event leaves, and any request other than an
acknowledge of a vLPI waits that cycle instead. Without the turn, a core
that sends a request in every cycle, which its link allows, would keep the
event in its queue, and once the queue's credits ran out the event port
would stop for every core. The event changes the flops at the end of the
cycle in which it leaves and uses no SRAM port cycle. The
decision that it leaves owed comes in the next cycle when no scan is owed or
in flight, so the offer is at the pin two cycles after the take. With the
core's queue empty that is 6 cycles after the event's transfer at the event
port for a core of quad 0 or 2, and 7 for a core of quad 1 or 3. Events of
one core therefore commit in the order they were accepted, whether they are
for lines or SGIs, and queued vLPI events for one line do not share their
read-modify-write across an SGI event between them.

A clear or configure of the SGI best itself needs a search, so its decision
comes a cycle later, and the new offer or the withdraw is at the pin three
cycles after the take (7 and 8 cycles after the transfer). A request applied
in that search cycle is decided in it, but an SGI that its decision would
offer waits for the owed decision of the next cycle, one cycle later than
after a request with no SGI change before it. We accept that cycle because
an update of the SGI best from the queue head through the 16-way minimum in
one cycle missed setup by 226 ps at placement (run record "The final
revision placed in the base outlines"). For example, take SGI 5 at priority
8 as the SGI best and offered, and a clear of SGI 5 taken from the queue in
cycle 0. Cycle 1 is the search cycle, and a decision in it would still see
SGI 5, so it holds the offer register. The register has no SGI from cycle 2
on, and the owed decision of cycle 2 withdraws SGI 5 or offers the held
vLPI, at the pin in cycle 3.

In timing, the decision gains a 6-bit minimum of the threshold and the SGI
best's priority ahead of its compare, and a 2-way choice between the vLPI
and the SGI. The select stage is unchanged. The SGI best's register is
written from a rank of the queue head that starts at the head's entry, and
from a 16-way minimum that starts at the flops.

Event routing of SGIs
~~~~~~~~~~~~~~~~~~~~~

The router takes an event of kind 3 when its INTID is below 16 and its SGI
operation is 0, 1 or 2, and drops and counts anything else in
``RANGE_DROPS``, as for vLPIs. An event of kind 0 to 2 with an INTID below 16
is outside the vLPI window and is dropped as before. A taken SGI event is
routed with index 64, the SGI number as its slot and the operation as its
chain kind, so it takes the same queues, credits, switch FIFO and merger as a
vLPI event of the same vPE, and keeps its place among them.

Save and restore
~~~~~~~~~~~~~~~~

The SGIs of a vPE are saved and restored as one beat at offset 0x900 of its
area. Bytes 0 to 15 hold SGIs 0 to 15 in the row-byte layout, and bytes 16
and 17 hold the active bits. During a switch the quad sends the outgoing
SGIs after its last line response, as four ``RSP_SGI_SAVE`` messages of four
bytes followed by ``RSP_CLEAN_END``, which carries the active bits in its
upper half. It clears its SGI flops as it sends them. The engine assembles
the beat in its beat store, applies any operations held for the outgoing
vPE's SGIs, and writes it as the clean's last beat under AXI ID 0. With no
outgoing vPE the quad sends zeros. The engine writes nothing when there is no
outgoing vPE or its table entry is not valid, and a switch to a vPE whose
entry is not valid loads zero SGIs with its zero lines.

The load reads the incoming vPE's SGI beat after its last configuration
group, under the load's AXI ID, so it returns after the lines. It applies
the merger's operations for that beat and sends the SGIs as ``LINE_LOAD``
with index 64 after the last line and after ``RSP_CLEAN_END``. The quad
writes its SGI flops from it, without the SRAM port. A switch back to the
vPE the core holds takes the SGI beat from the beat store, as it does for
the pending beats, because the clean's SGI write may still be on its way.

The SGI beat is handled as one more pending beat in every rule of the
switch and the merger: the merge that writes nothing while the load runs,
the copy in the staging SRAM of every merger write, which the load takes
instead of reading a beat whose merger write is still in flight, the beat
store for a switch back to the same vPE, and the release of merger entries
when the load ends. An SGI merge therefore adds no exception to the switch
bound, as a merge of a pending beat adds none since the copy. The cases that
these rules settle are listed under "Virtual SGIs" in the interface
document.

In the engine the SGI word follows the last line through the line assembly,
and the switch FIFO folds the incoming vPE's SGI events into it as it does
for lines. When it cannot go to the line bus at once, because a line still
waits in the staging buffer or ``RSP_CLEAN_END`` has not come, it waits in
row ``LINES`` of the staging SRAM. The final revision therefore needs
``LINES`` of at most 48, the largest multiple of 8 below the merger's rows.

A switch then moves ``LINES`` + ``LINES`` / 8 + 1 read beats and
``LINES`` / 8 + 1 write beats, 42 beats at the built 32 lines, and the clean
sends four more messages up the response chain. Each term of the switch
grows as follows, in cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Term
     - Growth
     - Cause
   * - clean, up to ``RSP_CLEAN_END``
     - 4
     - the four ``RSP_SGI_SAVE`` messages go ahead of it
   * - last write beat issued, and its response
     - 4
     - the SGI beat is written after ``RSP_CLEAN_END``
   * - last line loaded, long read latency
     - 1
     - the SGI beat is read after the last configuration group
   * - last line loaded, zero read latency
     - 2
     - one more beat through the staging port and the SGI word on the line
       bus
   * - switch end (``LINE_DONE`` taken)
     - at most 4
     - the later of the write and load ends

The base at 32 lines measures these switches, in cycles beyond the read
latency with equal latencies (``make bench`` at 26ee945):

=============================================  ======
Run                                            Cycles
=============================================  ======
``switch_latency +latency=0``                  107
``switch_latency +latency=100``                89
``redecide`` (largest of the 12 runs)          110
``switch_context``                             69
=============================================  ======

Verification checks the final revision's ``switch_cycles`` against 116 at
32 lines: the base's largest measured 110, plus the largest growth of 4 and
2 cycles for the SGI word's place on the line bus. That keeps 34 cycles to
the specification's 150.

At the planned 64 lines the table under "Context switch" gives
max(145, ``L`` + 85, 80 + ``Lw``) for the base, and the growth above makes it
max(147, ``L`` + 86, 84 + ``Lw``) for the final revision. The measured
switches show that those terms leave out a fixed part. At 32 lines the same
method gives about 81 cycles at zero latency and ``L`` + 49 at long latency,
while the base measures 107 and ``L`` + 79 to ``L`` + 89, so about 26 and
30 to 40 cycles of fence, load end and ``LINE_DONE`` handling are missing
from the table. With them, a zero-latency switch at 64 lines would take
about 171 cycles in the base and 173 in the final revision, over the 150.
These are estimates, since 64 lines is not built, and they show that
``LINES`` cannot grow without a new switch design and a measured run.

SGIs of a vPE that is not resident
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events for the SGIs of a vPE that is not resident are merged into its SGI
beat in memory by a read-modify-write, as vLPI events are merged into a
pending beat. Configure operations are merged too, because the save beat is
the only copy of an SGI's configuration, while a vLPI's configuration is
kept in memory by software. Operations on one SGI share one operation slot
of the entry, which keeps the latest pending change and the latest
configuration, so the latest event decides each field.

A merge asks for the vPE's doorbell, under the doorbell enable and sent bit
of the vLPI rule, whenever its write makes an SGI pending and enabled that
was not both before. A set of an enabled SGI does so, and so does a
configure that enables a pending one (review case V4). Operations applied to
the save beat before its write are checked the same way. At a clean a
pending, enabled SGI counts as a candidate for the doorbell, whatever its
active bit. The merger hands its request to the vPE table as the write is
issued, behind the switch's requests and ahead of the dispatcher's. It
holds one request at a time, so a second SGI write that would ring waits
until the first is taken. A merge of a vPE that a switch is loading asks
for no doorbell, and a request of that vPE still held when the switch
starts is dropped, because the load applies the merge's operations and the
vPE is resident when the switch ends.

Software writes a vPE's SGI beat only after a mesh reset or before the vPE
first becomes resident, and in either case before it sends any SGI event
for the vPE. A merge that read the beat earlier would write over a later
software write, and a switch back to the vPE restores from the engine's
copy, not from memory. After that, software changes an SGI's configuration
only with configure events.

Resets
~~~~~~

A mesh reset clears every core's SGI flops and SGI best along with the
summaries and offers, and abandons any switch. The AXI interconnect port is
reset with ``mesh_rst_n`` (an integration requirement, see "Resets"), so no
response of a transaction issued before the reset reaches the cluster after
it, and a switch that starts right after the reset never takes an older
switch's beats or write responses under the same ID. Whether a save write
that was in flight reached memory is not defined, so software restores the
SGI beat of every vPE that was resident or switching, as it restores their
pending bits. A reset of the ring domain alone leaves the SGIs as they are.

Changes against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two points of the final revision differ from the requirements' text, and the
final drop must have them accepted:

* Requirement 4 counts 80 beats for a switch, the base's figure at the
  planned 64 lines. The final revision adds the SGI beat each way, so a
  switch moves 82 beats at 64 lines (42 at the built 32).
* Requirement 9 lists pending, enable, group and priority for each SGI. The
  final revision adds an active bit per SGI ("SGIs of a core"), which costs
  16 flops a core, bytes 16 and 17 of the save beat and bits 31:16 of
  ``RSP_CLEAN_END``.

Size
~~~~

Both revisions of this source were synthesised at every level with the
project's flow (``make build/vrd_LEVEL/1_synth.v``, and again with
``REVISION=final``), and the base RTL before the SGIs (main at aa5840f) was
synthesised the same way for comparison. The quad and the top are from
d9d17c9 and the engine from 4dfbc9f, which adds its SGI beat.

==========  =============  ===============  ================  ============
Level       Base RTL       Base revision    Final revision    Final flops
==========  =============  ===============  ================  ============
quad        56,912         56,961           61,354 (+7.8%)    7,565 (+627)
engine      36,793         38,009           48,884 (+32.9%)   6,640 (+886)
top         9,921          9,841            9,885             2,351 (+4)
==========  =============  ===============  ================  ============

The quad grows by 4,442 cells over the base RTL, about the 10% that the
requirements estimated and well under the 3,500 to 4,000 that the review
feared (V7) once its flops are counted: 576 SGI flops, 40 for the SGI best,
and a few for the standing SGI and the save steps. Its synthesised area
grows from 13,086 to 13,555 um2 (SRAMs included), and the 469 um2 more would
add about 1.6 points to the 49.6% that the base placed in the freeze outline
(about 29,300 um2 of core), so the final quad should place near 51%, under
the 55% of the requirements. No placement of the final revision has run, so
the shared 16-way minimum that the review proposed as a fallback is not
needed on these figures.

The engine grows by 12,091 cells and 886 flops over the base RTL, much
more than the estimate of the review (V7), which left its merge slots out.
The flops are the SGI store of the clean (144), an SGI key and per slot the
latest pending change and configuration in each merger entry and write
tracker (37 bits each, 592 in all), the same in the two merge buffers, and
a few state bits. Most of the cells apply up to eight SGI operations to a
beat, which the engine does in four places (both merge buffers, the clean's
write and the load), and pick an entry's SGI fields. Its synthesised area
grows from 6,913 to 8,234 um2, and the 1,321 um2 more would add about 9
points to the 51.1% that the base placed in the freeze outline (14,644 um2
of core), so the final engine would place near 60%, over its 52% target.
It has not been placed. The outline or the merge logic must change before
the final revision's engine is built, and one operation applier shared by
the two merge buffers is the first candidate.

The base revision of this source is logically the base RTL, but its
netlists are not the same cell for cell. A formal equivalence run of the
elaborated RTL (Yosys ``equiv_make`` and ``equiv_simple`` on the flattened
designs, SRAMs as black boxes, the clock gate as its AND function) proves
every register and output of the quad, the engine and the top equal to the
base RTL's, the engine again at 4dfbc9f. ABC maps the regrouped expressions
differently, so the cell counts move by 49 (quad), 1,216 (engine) and -80
(top), and the base revision's placement and sign-off figures must come
from its own runs. The same equivalence run fails on a copy with one
operator changed in the engine's dispatcher, and on one with a constant of
the switch's base branch changed (run record ``sgi-final-synth``).

Relation to the GIC architecture
--------------------------------

The cluster implements the part of the GIC that the version 4 redistributor
does for vLPIs, with a CPU link in place of the GIC stream protocol. Sections
below are those of the Arm Generic Interrupt Controller Architecture
Specification, GIC architecture version 3 and version 4.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Topic
     - Defined by the architecture
     - The cluster
   * - INTID ranges
     - LPIs from 8192, SGIs 0 to 15 (section 2.2, INTIDs)
     - caches a window of 32 x ``LINES`` vLPIs from 8192 and drops the rest
   * - interrupt states
     - pending, active, active and pending, and LPIs without an active state
       (section 4.1, Interrupt lifecycle)
     - one pending bit per vLPI, active state only in the APR
   * - groups
     - group 0 and group 1, every LPI in group 1 (section 4.6, Interrupt
       grouping, and section 5.1, LPIs)
     - a group bit per vLPI in bit 1 of the configuration byte, which the
       architecture's LPI configuration table reserves as one, so a table
       written for the architecture puts every vLPI in group 1
   * - priority, mask, running priority, preemption
     - section 4.8, Interrupt prioritization
     - 5 priority bits (configuration byte bits 7:3), group priority fixed at
       priority[4:1], 16 APR bits
   * - LPI configuration and pending tables
     - one byte and one bit per LPI (section 5.1, LPIs)
     - same byte and bit per vLPI, in the cluster's own 4 KB vPE area
   * - CPU interface context
     - owned by the CPU interface, saved by the hypervisor (chapter 6,
       Virtual Interrupt Handling and Prioritization)
     - a mirror in the quad, restored by a mask request with restore set
   * - direct injection, residency
     - sections 7.2, Direct injection of virtual interrupts, and 8.6, vPE
       residency and locating data structures
     - residency requests on the CPU link, 16-entry residency map
   * - doorbells
     - one default doorbell per vPE (section 8.5, Doorbells)
     - one doorbell per vPE until it is resident again
   * - virtual SGIs
     - sections 4.4, Software Generated Interrupts, and 8.8, Direct injection
       of vSGIs
     - final revision, 16 per core in flops, with an active bit each, saved
       in one beat per vPE

For the SGIs of the final revision we also follow two reference documents.
"Linux kernel interrupt subsystem (1), arm gic hardware" describes, in section
2 (Detailed Design, CPU interface, items B and C), the move of an interrupt
from pending to active at its acknowledge, to pending and active when it is
raised again meanwhile, and out of the active state at its completion, and
says in the same section (Overview of Distributor, and item F) that the
highest priority pending interrupt is the one signalled. It gives no order
among equal priorities. "GIC v3 architecture definitions" gives the 4-bit SGI
INTID of the SGI register (``GICD_SGIR``), SGI set-pending and clear-pending
registers, and set-active and clear-active registers for every interrupt,
SGIs included. The cluster's SGI events take the place of those registers,
and the cluster has no register view of an SGI's state.

The acknowledge and end-of-interrupt requests take the place of the
interrupt acknowledge and end-of-interrupt registers of the CPU interface. The
mask request carries what the hypervisor saves from the virtual CPU interface,
which is the priority mask and group enables (``ICH_VMCR_EL2``) and the active
priorities (``ICH_AP0R<n>_EL2`` and ``ICH_AP1R<n>_EL2``), all in section 12.4,
AArch64 virtualization control System registers. The cluster keeps one 16-bit
APR for both groups in place of the two active-priority registers. The
register ring and the vPE table entry are the cluster's own.

Verification
------------

The reference model is a SystemVerilog package used by the testbench's
scoreboard. The top testbench drives all sixteen links, the event port, an AXI
memory model with fixed latency and the ring, checks every offer against the
model, and prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``event_rate_pct``
     - events accepted per cycle at the event port, in percent
     - at least 100
   * - ``core_event_interval``
     - cycles between events to one core, with cores that acknowledge every
       offer
     - at most 4
   * - ``ack_to_offer_cycles``
     - acknowledge, end of interrupt or mask request to the next offer
     - at most 9
   * - ``switch_cycles``
     - switch time less the read latency, with equal read and write latencies
     - at most 150

The sustained non-resident rate is printed by ``+test=backpressure``. The
switch is timed from the residency request at the pin, with no other switch in
progress, to the cycle in which the quad takes ``LINE_DONE``.

``make model`` runs two Murphi models outside CI. ``model/switch.m`` covers the
switch protocol (router, quad, engine, merger, and a memory that reorders reads
and writes) at two vPEs, one core, one line and one SGI with its save beat.
``model/pipeline.m`` covers one core's SRAM pipeline cycle by cycle with its
tables and the stalls and bypasses stated here, and one SGI as candidate 64.
Both model the final revision, and the base revision is their case without
SGI events. ``make engine-sgi`` runs the final revision's engine alone
through a restore, merges with and without a doorbell, a save with an
absorbed event, a switch back and a load from a merger copy. The review
table in "Design review" lists which test or run covers
each hazard and what has run.

The bench reads ``ID`` at its start and takes the final revision's rules when
it reads 0x5652_4401, so one bench serves both builds (``make bench
REVISION=final``). On the final revision the reference model keeps the 16
SGIs of every vPE wherever the vPE lives, ranks them with the vLPIs, and
follows them through the save beat. The traffic of every run then carries
SGI events, and each save beat in memory is compared with the model at the
end of a run. The same 12 runs gain phases of their own, so the base
revision's runs and figures stay as they are.

.. list-table::
   :header-rows: 1

   * - Run
     - Final revision's phase
   * - ``workload``
     - resident traffic with SGIs before the mixed phase, against the event
       rate, the core interval and the acknowledge-to-offer bound
   * - ``redecide``
     - directed SGI cases on cores 3 and 6: set, clear and configure, ties
       with vLPIs (PL14), preemption and mask, a configure of an active SGI
       (PL13), a set and clear in consecutive cycles (PL15), a set and clear
       around a scan (V1), the pairs of "Where requests meet", and the offer
       latency of an SGI event
   * - ``switch_context``
     - switches back and forth with SGIs pending, active and configured,
       events for both vPEs of a held switch, merges and the doorbell of V4,
       a switch back to the same vPE, to no vPE and to a vPE without a
       valid entry
   * - ``reset_mesh``, ``reset_ring``
     - an SGI beat written by software after a mesh reset and restored by a
       switch; an SGI offer that stands through a ring reset
   * - ``switch_latency``
     - SGI beats on every switched-in vPE, a switch in with a merge write of
       the SGI beat in flight, and ``switch_cycles`` against 116
   * - ``range``
     - SGI events that the final revision takes, and ones it drops (operation
       3, INTID 16 and above, a vPE without a valid entry)

Estimates
---------

Until the runs named here exist, these figures are derivations or estimates:
the cell counts and utilizations, the select-stage and port budgets (which
also rest on the typical-only SRAM view), the clock insertion delay and skew,
the switch cycle counts, the credit loop, the non-resident rate and its
10-cycle overhead, idle power and the gated-flop share, and static IR drop.
Measured values, the chosen ``LINES`` and the runs that made them are kept in
``runs/``.
