Protocol models
===============

Two Murphi models check the ordering rules of the cluster before the RTL is
complete. ``model/switch.m`` holds the messages of a context switch between the
router, one quad core, the engine and memory. ``model/pipeline.m`` holds one
core's SRAM pipeline cycle by cycle. Both are written from "Interfaces of the
redistributor cluster" and "Redistributor cluster specification", at the
smallest size at which requests collide. A message that a state does not expect is an error in either model.

rumur (Debian package ``rumur``) turns each model into a C verifier, which we
compile with ``-O2 -mcx16`` and run with two threads. The verifier visits every
reachable state and stops at the first failed property with a trace. Fields
that no state machine reads in the current state are undefined, so states that
differ only in such a field count once.

Running the models
------------------

``make model`` at the top, or ``make -C model``, builds and runs both. It fails
when rumur is not installed, when a verifier does not compile, when a property
fails and when a run is cut off by its limit of 30 minutes (``TIME_LIMIT``).

.. list-table:: ``make model`` on two threads
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``switch.m``
     - 2 vPEs, 1 core, 1 line of 1 vLPI and 1 SGI, each in its own beat, 2
       configurations of events, 2 residency requests
     - 7,100,368
     - 32,488,198
     - 456 s
   * - ``pipeline.m``
     - 1 core, 2 lines of 2 vLPIs and 1 SGI, 2 priority values, 2 groups, 7
       configurations
     - 7,692,474
     - 33,499,496
     - 301 s

The figures are from the models of the final revision, which hold the SGIs,
with rumur 2025.02.02 on a machine whose load average was about 15 from
other jobs. The two runs went side by side with those of the previous
switch model, in which a merger write to the incoming vPE waited for the
load's read. That model had 7,293,328 states and took 457 s, so the merge
that writes nothing removed about 190,000 states and left the time as it
was. On a quieter machine the previous switch model took 289 s and the
pipeline model 201 s. About two thirds of the switch model's time is its
liveness check, which runs on one thread. On a busy machine both runs went
past the former limit of five minutes, which is why the limit is now 30
minutes.

Each rule that a model needs is a boolean constant at its top, set true.
``make -C model counterexamples`` sets each constant false in turn and requires
the verifier to fail. Of the 24 variants, 23 fail with the counterexamples
given under `Findings`_. ``SELECT_CHECKS_SUMMARY`` gives none in the current
pipeline model, for the reason given under `Variants without a
counterexample`_. The target lists it by name and requires its variant to run
to the end without an error instead, so a model change that shows the rule
again fails the target until the list is updated. On the current models,
on the busy machine of the table, ``make -C model counterexamples`` stopped
22 variants at a counterexample within the limit (about 24 minutes). The
other two are the longest pipeline runs. ``SELECT_CHECKS_SUMMARY`` takes
about 295 s to run to the end and ``CROSSED_ACK_HOLDS_READY`` about 280 s to
reach its counterexample, so the former five-minute limit cut both off. Run
on their own with the 30-minute limit, both ended as listed.

The checks that no variant trips first were each seen to fail once on a
scratch copy with a deliberate fault:

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - ownership (``switch.m``)
     - a load tags the line with vPE 0 whatever the incoming vPE
     - ``line owned by the resident vPE`` failed
   * - progress (``switch.m``)
     - the engine never sends ``LINE_DONE``
     - deadlock
   * - progress (``switch.m``)
     - a merger entry reads its beat again instead of writing it
     - ``liveness`` violated
   * - row buffer (``pipeline.m``)
     - an event write of the row buffer's line leaves the row buffer as it was
     - ``row buffer is the youngest copy of its line`` failed
   * - event order (``pipeline.m``)
     - an event read takes the second queued event first when the lines differ
     - ``events committed out of order``
   * - event loss (``pipeline.m``)
     - an event read drops the second queued event when the lines differ
     - ``every event committed when settled`` failed
   * - clean (``pipeline.m``)
     - the start fence is taken in the cycle of the event read ahead of it
     - ``clean reads an old copy of its line``
   * - settles (``pipeline.m``)
     - every select starts another scan
     - ``settled within the quiet time`` failed
   * - group enable (``pipeline.m``)
     - ``SUMMARIES_PER_GROUP`` false and the key check removed
     - ``scan after a group enable misses a pending vLPI``
   * - bound (``pipeline.m``)
     - every key is set to priority 0 when a group is enabled, as the old
       sweep did
     - ``offer not settled within the bound``

The first eight rows were run on the previous version of the models and were
not repeated on this one.

Context-switch model
--------------------

The model follows one core through two switches among vPE 0, vPE 1 and no
vPE. vPE 0 starts resident with nothing pending. The core holds one line with
INTID 8192 and one SGI (INTID 0), and each vPE has one pending beat and one
SGI beat in memory. The model is that of the final revision. The base
revision is the same protocol without the SGI beat, and the model's first
configuration sends events to the line only.

* The router accepts set and clear events for either vPE, looks up the
  residency map and queues each event for the core (depth 2) or the engine
  (depth 2). On a residency response it starts the switch with ``ctl_sw`` and a
  start fence in the core's queue. On ``ctl_sw_loaded`` it marks the core
  resident and puts the end fence into the engine stream.
* The quad applies queued events to its line or its SGI. The start fence
  makes it clean the line (``RSP_CLEAN_LINE`` or ``RSP_CLEAN_SKIP``), send its
  SGI (``RSP_SGI_SAVE``, zero with no vPE resident), then ``RSP_CLEAN_END``,
  and stop taking events until ``LINE_DONE``. It takes ``LINE_LOAD`` of the
  line and of the SGI, ``LINE_EVENT`` and ``LINE_DONE`` from the line bus.
* The engine collects the clean into the outgoing beat and writes it. Events
  for the outgoing vPE change that beat until its write is issued, and go to
  the merger after that. The load reads the incoming vPE's pending beat and
  applies the operations of every merger entry for that beat. When the core
  goes back to the vPE it holds, the load takes the outgoing beat from the
  beat store instead. The SGI beat goes through the same steps as the
  pending beat, except that its write waits for ``RSP_CLEAN_END`` and its
  ``LINE_LOAD`` follows the line's and ``RSP_CLEAN_END``. The engine sends a
  ``LINE_LOAD`` once it has the clean response for it, forwards the switch
  FIFO (depth 2) as ``LINE_EVENT`` once the event's line or SGI is loaded,
  pulses ``ctl_sw_loaded``, and sends ``LINE_DONE`` after the end fence.
* The pending merger has two entries. Each reads a beat, holds the changed
  beat and then writes it back whole, for a pending beat or an SGI beat. An
  entry of the incoming vPE whose write would go out during the switch
  writes nothing. It is kept until the load has taken the beat, so that a
  load that reads the beat later still applies its operations, and the
  vPE's next clean writes them to memory. Another entry of the same beat
  reads only after the load has taken it. A merger write issued
  before the switch started leaves a copy of its beat, and the load takes
  that copy instead of reading the beat (rule "engine takes merger copy",
  the staging-SRAM copy of the RTL). The SGI beat follows the same rule.
* Memory completes every outstanding read and write in any order. A read
  returns the beat as it is when the read is answered.

.. list-table:: Configurations of ``switch.m``
   :header-rows: 1

   * - Configuration
     - Events
     - Residency requests
   * - 1
     - 3, to the line only (set or clear of 8192 for vPE 0 or 1)
     - 2
   * - 2
     - 2, to the line or the SGI
     - 2

Three events that may also go to the SGI give more than 20 million states,
and the run was cut off at 300 s before its liveness check. The second
configuration therefore has two.

.. list-table:: Properties of ``switch.m``
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A valid line or SGI is tagged with the quad's resident vPE, or during
       a switch with the outgoing vPE before its clean (or save) and the
       incoming one after its load. An event applied to a line or SGI must be
       for its owner. The SGI's tag is the model's own, since the RTL keeps
       none.
   * - data
     - when all traffic has drained, the resident vPE's line and SGI and
       every other vPE's memory beats equal the pending state of each INTID
       taken from the events in the order they were accepted
   * - order
     - A set and a clear of one INTID take effect in accepted order (the data
       check). No read of a beat is issued while a write to it is
       outstanding, and a beat never has two writes outstanding.
   * - doorbell
     - when traffic has drained, a vPE that is not resident and has a pending
       INTID has had its doorbell requested since it was last resident
   * - progress
     - from every state a drained state can be reached (rumur ``liveness``),
       and a state with no rule enabled is a deadlock
   * - messages
     - every unexpected message is an ``error`` (clean response outside a
       switch, load before its clean, done before the load, end fence outside
       a loaded switch, and so on)

With three residency requests the model has about 12.4 million states. Its
exploration ended after 131 s without an error, but the liveness check was cut
off at 300 s, so ``make model`` runs two. Sequences of three switches (vPE 0 to
1, back to 0 and to 1 again, for example) are therefore not checked.

The model also leaves out configure events, acknowledges and end-of-interrupts
(they stay inside the quad and are in the pipeline model), the other fifteen
cores (the cluster runs one switch at a time), the SGIs' configuration and
active bits (the save beat carries only the pending bit here), the doorbell
vector and pin, the vPE table and entries that are not valid, mesh resets,
credits and chain latency (each queue is one FIFO), AXI IDs and bursts, and
configuration beats. The line holds one vLPI (two before the SGI was added,
to stay within the time limit), so two bits of one beat are never changed by
different events, which whole-beat writes would have to keep apart. With one
line per beat there are no write strobes and no
skipped lines, so the beat store is always used for a switch back to the same
vPE. Events for the outgoing vPE are folded into its beat directly, without
the merger entry that holds them in the RTL, so the four-operation limit of an
entry and the hold of merger writes while a load read is at the address pins
are not modeled. Doorbells are enabled for both vPEs.

Pipeline model
--------------

One step of the model is one ``mesh_clk`` cycle. The core's request and an
event from the router are the inputs of a cycle. The shared scan slot, the
arrival of the start fence and the engine's line loads are separate
environment steps, so that each can come in any cycle.

The core has two lines of two vLPIs: line 0 holds INTIDs 8192 and 8193, line 1
holds 8194 and 8195. Priorities take the values 0 and 1, and each value is its
own preemption level. The model holds every table of the design at this size:
the SRAM rows (pending bits, with the configuration fixed for a run), the line
summaries, the tree keys, the row buffer with its owed acknowledge write, the
held candidate, the offer register, the mirror (mask 0 to 2, two group
enables, APR), the event queue (depth 2), the read-modify-write stage and a
register for an acknowledge that crossed a newer offer.

Each line summary holds a candidate flag and a best priority for each group,
whatever the group enables are. The tree reads a registered key per line, the
best of the enabled groups, which is written again whenever the summary is
written or the enables change. A mask request that changes the group enables
voids the held candidate, keeps the standing offer while it is still
eligible, and starts a scan. The keys take the new enables at the end of the
request's cycle 1, so the scan's tree in cycle 2 already sees them.

.. list-table:: Cycles of the scan in the model
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - request captured in the link register, event into the queue
   * - 1
     - request applied: acknowledge clears the row buffer and sets the APR,
       end of interrupt and mask re-decide from the held candidate, keys
       follow new enables
   * - 2 (+0..3)
     - tree over the keys when the shared slot is free, at most 3 cycles
       of wait
   * - 3
     - row read on the port
   * - 4
     - select, key check, held candidate, offer register
   * - 5
     - offer at the pin

The core also has one SGI (INTID 0) in flops, with pending and active bits
and a priority that a configure event can change. The SGI best is worked out
from the flops as they stand at the start of a cycle, which is what the
register holds in the RTL. It is the third term of the threshold in every
decision, and it is offered when no vLPI passes. An SGI event leaves the head
of the queue in a cycle without a request and without the port. An
acknowledge of the SGI sets its active bit and APR bit and owes a
re-decision in the next cycle, and the core's end of interrupt names the SGI
when the SGI is the interrupt of its running priority, which clears the
active bit. In a cycle in which the SGI changes, no decision offers it, and
the next cycle decides again. The RTL's search cycle, which follows a
clear, configure or acknowledge of the SGI best ("SGIs of a core" in the
specification), is not in the model, so the model's SGI best is current one
cycle earlier than the RTL's after those changes.

The RTL splits cycle 4 into a select and a pick stage and has the offer at the
pin in cycle 6. The model's offer is one cycle earlier, so its 9-cycle bound
check has a cycle in hand that the RTL does not.

The port serves in order: load write, clean read, scan read, event write,
acknowledge write, event read. Outside a switch an event write always follows
its read by one cycle, because an event read is not issued in the cycle before
a reserved scan read. Queued events for one line share a read-modify-write,
and the write data comes from the row buffer when it holds the line. An event
write during a scan makes the scan run again.

The core follows the CPU interface rule: it acknowledges only an offer that
passes its own mask and running priority, and sends an end of interrupt only
while it has an active priority. A residency request starts a switch: the
start fence comes in any later cycle, the clean reads both lines, and the two
line loads (with any pending bits) come in any cycles after their clean reads.
The last line load stands for ``LINE_DONE``. ``cpu_req_ready`` is low from the cycle after the residency request until
``LINE_DONE``, so the core sends no request during a switch.

.. list-table:: Configurations of ``pipeline.m``
   :header-rows: 1

   * - Configuration
     - Priorities 8192..8195
     - Groups 8192..8195
     - Events
     - Requests
     - Switches
   * - 1
     - 0, 1, 1, 0
     - 0, 1, 0, 1
     - 3
     - 3
     - 0
   * - 2
     - 1, 0, 0, 1
     - 0, 1, 1, 0
     - 2
     - 3
     - 0
   * - 3
     - 0, 0, 0, 0
     - 0, 1, 1, 0
     - 2
     - 3
     - 0
   * - 4
     - 0, 1, 1, 0
     - 0, 1, 0, 1
     - 1
     - 3
     - 1
   * - 5
     - 1, 0, 0, 1
     - 0, 1, 1, 0
     - 1
     - 3
     - 1
   * - 6
     - 1, 0, 0, 1, SGI 0
     - 0, 1, 1, 0, SGI 1
     - 2, SGI events too
     - 3
     - 0
   * - 7
     - 0, 1, 1, 0, SGI 1
     - 0, 1, 0, 1, SGI 0
     - 3, SGI events too
     - 3
     - 0

A mask request sets mask 1 or 2 and either both groups or group 0 alone, so
every run can disable group 1 and enable it again. In configurations 6 and 7
an event can also set, clear or configure the SGI (to priority 0 or 1). In
configuration 6 the SGI ties with 8193 and 8194.

The model keeps a committed copy of every row, changed at the cycle in which
the pipeline commits a change (event write, acknowledge in cycle 1, load). The
properties compare the pipeline's own copies with it.

.. list-table:: Properties of ``pipeline.m``
   :header-rows: 1

   * - Property
     - Check
   * - offer never wrong
     - whenever the offer register is loaded, its vLPI is pending, enabled and
       passes the mask and running priority at the end of that cycle, and an
       offered SGI is also not active
   * - row buffer
     - the row buffer equals the committed row of its line
   * - no pending bit lost or invented
     - every SRAM row equals its committed row, except the row buffer's line
       while its acknowledge write is owed and the line of an event in its
       read-modify-write
   * - event order
     - events commit in the order they were accepted, and all have committed
       once the pipeline is idle
   * - clean
     - a clean reads the committed row, with every event ahead of the fence
       committed
   * - keys
     - outside a switch, no tree key is worse than the best candidate of its
       line in the enabled groups
   * - group enable
     - the first tree after a mask request that enables a group picks a line
       whose key is at least as good as the best pending vLPI of the enabled
       groups
   * - bound
     - 9 cycles after an acknowledge, end of interrupt or mask request made
       with the pipeline idle, and with no input since, the offer at the pin is
       the best eligible vLPI (mask requests that change the group enables
       included)
   * - no offer in a switch
     - from the end of the residency request's cycle 1 until ``LINE_DONE``
       the offer register is empty
   * - settles
     - once the pipeline is idle the offer is the best eligible vLPI or SGI,
       ranked by priority and then INTID, so the SGI wins a tie, and after the
       last input the pipeline is idle within 32 cycles
   * - deadlock
     - the settle check, because the clock step is always enabled

To stay within the time limit, ``make model`` runs the five configurations
above. The model leaves out configure events of vLPIs (they take the same
read-modify-write as set and clear), line events during a switch, SGIs in
the configurations with a switch (their save and restore are in the
context-switch model), a second SGI, the SGI's enable bit and group changes, the
other three cores of the quad (they appear only as the wait for the scan
slot), the second entry of the link register, ``cpu_off_ready`` (always high),
the tag store and credits. It also leaves out the register that lets a select
take the summary of an event write that raced its scan without a rescan. The
model rescans instead, which is why its keys are never better than their lines
and the select check has nothing to correct.

Decisions
---------

These choices were needed to write the models. Each is consistent with the
two documents but not stated there.

.. list-table::
   :header-rows: 1

   * - Id
     - Decision
   * - D1
     - The top sends ``ctl_sw`` only when the core's queue has room for the
       start fence.
   * - D2
     - The top holds ``ctl_sw_loaded`` until the engine stream has room for the
       end fence, and keeps the core switching in the map until the fence is
       placed.
   * - D3
     - The quad invalidates a line's tag when it cleans it, so a switch to no
       vPE leaves no valid line.
   * - D4
     - ``RSP_CLEAN_SKIP`` during a switch with an outgoing vPE is an error,
       because the outgoing vPE holds every line.
   * - D5
     - Events for the outgoing vPE that arrive before the clean response are
       kept as operations and applied to the cleaned bits in order, set and
       clear. ORing them in would lose a clear.
   * - D6
     - Events for the incoming vPE are always sent as ``LINE_EVENT`` after the
       line's ``LINE_LOAD``, in the order taken. None is folded into the load.
   * - D7
     - When the incoming vPE is the outgoing one, its events are handled as
       incoming ones.
   * - D8
     - A merger entry takes further events for its beat until its read data
       returns (the last event for a bit wins). A later event takes a new
       entry, which reads the beat only after the first entry's write
       response, or after the load has taken the beat when the first entry
       is kept for the load.
   * - D9
     - The engine clears the incoming vPE's doorbell-sent bit at ``ctl_sw``.
   * - D10
     - ``ctl_sw_loaded`` also waits for ``RSP_CLEAN_END``.
   * - D11
     - The held candidate is the select's best vLPI without the threshold, and
       the select loads its row into the row buffer whenever it finds one.
   * - D12
     - An acknowledge of the current offer takes the fast path only when the
       row buffer holds its line. Any other acknowledge, crossed or not, clears
       its bit by a read-modify-write ahead of queued events and then rescans.
   * - D13
     - A load write goes before a clean read on the port, because the line bus
       has no ready. A load write of the row buffer's line also updates the
       row buffer.
   * - D14
     - A mask request that changes the group enables keeps the standing offer
       while it is still eligible under the new mirror, and withdraws it
       otherwise.
   * - D15
     - The tree picks the lowest key and, on a tie, the lower line.
   * - D16
     - An event write keeps the cycle after its read, ahead of an owed
       acknowledge write, because the read-modify-write reads in one cycle and
       writes in the next.
   * - D17
     - The core acknowledges only an offer that passes its own mask and
       running priority, as the CPU interface does, and sends an end of
       interrupt only while it has an active priority.
   * - D18
     - The load applies the operations of merger entries that have read their
       beat before those of the entry that is still open, because the open
       entry holds the later events.
   * - D19
     - The quad clears its SGIs when it sends them at the clean, and sends
       them as zeros when no vPE was resident.
   * - D20
     - An SGI event for the incoming vPE is forwarded as ``LINE_EVENT`` only
       after the SGI's ``LINE_LOAD``, as D6 does for the line.
   * - D21
     - An SGI event leaves the core's queue only from its head and never in
       cycle 1 of a request, so events commit in accepted order and no
       request's decision meets an SGI change.
   * - D22
     - The core's end of interrupt names the interrupt of its running
       priority, and names the SGI when that interrupt is the SGI.

Findings
--------

Each counterexample below is a trace of the model with one rule removed. The
rule is the fix, and the model passes with it. Each is in the specification,
and the trace shows what each one prevents.

.. list-table::
   :header-rows: 1

   * - Id
     - Constant
     - Rule
     - Test
   * - SW1
     - ``QUAD_WAITS_FOR_DONE``
     - the quad takes events from its queue only after ``LINE_DONE``
     - ``+test=switch_race``
   * - SW2
     - ``READ_WAITS_FOR_WRITE``
     - a read of a beat is not issued while a write to it is outstanding,
       from the merger as well as the load
     - ``+test=switch_race``
   * - SW3
     - ``LOAD_APPLIES_MERGER``
     - the load applies the merger's operations for its beat to the beat it
       reads
     - ``+test=switch_latency``
   * - SW4
     - ``LOAD_FROM_BEAT_STORE``
     - a switch back to the same vPE takes the pending beat from the beat
       store
     - ``+test=switch_latency``
   * - SW5
     - ``CANDIDATE_IGNORES_MIRROR``
     - the candidate bit of ``RSP_CLEAN_END`` is any pending vLPI with its
       enable bit set, without mask, running priority or group enables
     - ``+test=switch_context``
   * - SW6
     - ``MERGE_KEPT_FOR_LOAD``
     - a merge of the vPE being loaded writes nothing, and its operations
       stay for the load until the load has taken the beat
     - ``+test=switch_behind_merge``
   * - SW7
     - ``OLD_EVENTS_TO_MEMORY``
     - events for the outgoing vPE take effect in its memory area and never
       reach the incoming vPE's line
     - ``+test=switch_latency``
   * - SW8
     - ``LATEST_OPERATION_WINS``
     - a later operation on a bit replaces the earlier one in a merger entry
     - ``+test=switch_context``
   * - SW9
     - ``CLEAN_WAITS_FOR_MERGER``
     - a clean write of a beat waits until no merger entry holds that beat
     - none
   * - PL1
     - ``ACK_WRITE_FIRST``
     - no event read is issued in an acknowledge's cycle 1, so the
       acknowledge write has cycle 2
     - ``+test=core_rate``
   * - PL2
     - ``ACK_OWNS_ROW_BUFFER``
     - in an acknowledge's cycle 1 nothing else loads the row buffer: an
       event write that would offer from its row rescans instead, and a scan
       in flight restarts
     - ``+test=core_rate``
   * - PL3
     - ``SCAN_YIELDS_TO_WRITE``
     - an event write during a scan makes the scan run again, and a select
       result, or a tree that finds no candidate, in the cycle of an event
       write is dropped
     - ``+test=core_rate``
   * - PL4
     - ``BEATS_HELD``
     - an event write compares its line's new best with the held candidate,
       without the threshold
     - ``+test=redecide``
   * - PL5
     - ``REDECIDE_WITH_NEW_HELD``
     - an end-of-interrupt or mask re-decision uses the held candidate as
       written in the same cycle
     - ``+test=redecide``
   * - PL6
     - ``THRESHOLD_FOLLOWS_MIRROR``
     - every mirror change rewrites the threshold that a scan in flight will
       select against
     - ``+test=redecide``
   * - PL7
     - ``GROUP_CHANGE_RESCANS``
     - a mask request that changes a group enable starts a scan
     - ``+test=redecide``
   * - PL8
     - ``SUMMARIES_PER_GROUP``
     - a line summary keeps each group's best, whatever the group enables
     - ``+test=redecide``
   * - PL10
     - ``CROSSED_ACK_HOLDS_READY``
     - ``cpu_req_ready`` is low while a crossed acknowledge waits for its
       read-modify-write
     - ``+test=redecide``
   * - PL11
     - ``NO_OFFER_IN_SWITCH``
     - from the residency request to ``LINE_DONE`` the link's ready is low
       and the quad loads no offer, and a scan runs at ``LINE_DONE``
     - ``+test=switch_context``
   * - PL12
     - ``KEYS_FOLLOW_ENABLES``
     - the tree keys are written again when the group enables change
     - ``+test=redecide``
   * - PL13
     - ``SGI_ACTIVE_BLOCKS``
     - an active SGI is left out of the SGI best
     - none yet (final revision)
   * - PL14
     - ``SGI_WINS_TIES``
     - a vLPI passes the SGI term of the threshold only when strictly better
     - none yet (final revision)
   * - PL15
     - ``NO_STALE_SGI_OFFER``
     - in a cycle in which the SGI changes, no decision offers the SGI
     - none yet (final revision)

SW1, quad takes direct events early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 0 is resident. The core asks for vPE 0 again and the switch starts.
#. A clear of 8192 for vPE 0 is accepted. vPE 0 is switching, so the clear
   goes to the engine, which puts it in the switch FIFO.
#. The clean runs, the line is loaded from the beat store, the engine sends
   the clear as ``LINE_EVENT`` and pulses ``ctl_sw_loaded``. The top marks the
   core resident.
#. A set of 8192 for vPE 0 is accepted and goes to the core's queue.
#. A quad that takes queued events once its line is loaded applies the set,
   then the ``LINE_EVENT`` clear. The line ends clear, although the set was
   accepted last.

SW2, second merger entry reads early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 1 is not resident. Two clears of 8192 for vPE 1 are accepted.
#. Merger entry A takes the first clear and reads the beat. Its data
   returns, so the second clear takes entry B.
#. A issues its write, and B issues its read of the same beat while A's write
   is outstanding. The two can pass each other, and B would then write back a
   beat without A's change.

SW3, load without the merger's operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 1 is not resident. A clear and then a set of 8192 for vPE 1 are
   accepted, and both go to one merger entry before the core asks for vPE 1.
#. The switch starts. The load reads vPE 1's beat before the entry has read
   it, and gets 8192 clear.
#. The line is loaded with 8192 clear and the switch ends. The entry then
   writes 8192 set to memory, but the resident line keeps it clear, although
   the set was accepted last.

SW4, switch to the same vPE reads memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 0 is resident. The core asks for vPE 0 again, and a set of 8192 is
   accepted ahead of the start fence and applied to the line.
#. The clean returns 8192 pending. The engine reads vPE 0's pending beat
   before the clean write is issued and gets 8192 clear.
#. The clean write lands, and the line is loaded with 8192 clear. The set is
   lost.

SW5, no doorbell at switch-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 0 is resident. A set of 8192 is accepted and applied.
#. The core asks for no vPE. The residency request sets the mirror to mask
   all.
#. The clean runs. Against the mirror nothing is eligible, so
   ``RSP_CLEAN_END`` reports no candidate and no doorbell is requested.
#. vPE 0 is not resident with 8192 pending and never gets its doorbell.

SW6, merge of the incoming vPE freed before the load has its beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 1 is not resident. A set of 8192 for vPE 1 is accepted and takes a
   merger entry, and the core asks for vPE 1.
#. The switch starts, vPE 0's clean is written, and the load issues its read
   of vPE 1's pending beat.
#. The entry reads the beat and, as vPE 1 is being loaded, writes nothing.
   A merger that frees the entry at this point takes the set with it.
#. The load's read returns 8192 clear and finds no entry to apply. The line
   is loaded with 8192 clear, and vPE 1 ends the switch resident without the
   set, which memory never saw either.

In the RTL the operations of such a merge move to a write tracker that is
answered at once and stays until the load ends, and the load's captures
apply them like those of any other entry. The model keeps the entry itself
instead, and frees it as soon as the load has taken its beat.

SW7, late event for the outgoing vPE in the new line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 0 is resident. The core asks for vPE 1 and the switch starts.
#. A clear of 8192 for vPE 0 is accepted and goes to the engine after the
   clean write of vPE 0's beat is issued.
#. An engine that passes such events on through the switch FIFO sends the
   clear as ``LINE_EVENT`` after vPE 1's load. The quad applies a vPE 0 event
   to vPE 1's line.

The verifier runs on two threads, so the first error it reports can differ
from run to run. Another run of this variant stopped in a switch from vPE 0
to no vPE, where a clear for vPE 0 accepted after ``ctl_sw_loaded`` reached
the switch FIFO behind the end fence.

SW8, a clear that does not replace a set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 1 is not resident. A set and then a clear of 8192 for vPE 1 are
   accepted and go to one merger entry.
#. An entry that keeps a set when a clear for the same bit joins it writes
   8192 set. Memory shows 8192 pending, although the clear was accepted last.

SW9, merger entry outlives its load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. vPE 1 is not resident. A set of 8192 for vPE 1 takes a merger entry.
#. The core asks for vPE 1. The load reads vPE 1's beat and applies the
   entry's set, and the switch ends before the entry has read the beat.
#. The core asks for no vPE. While the clean of vPE 1 runs, the entry reads
   the beat, and then the clean write and the entry's write are both
   outstanding.
#. Their order at memory is not defined. When the entry's write lands last,
   memory holds its copy, which misses every event that reached the line
   while vPE 1 was resident.

The engine either has to hold the clean write of a beat until no merger entry
holds it, or has to drop the write of an entry whose operations a load has
taken. Such an entry must not be folded into the clean write either, because
the line may have changed since the load. In the model the end of the load
waits for no merger entry, so an entry that has not read its beat by then
reads and writes it after the switch, and a core that leaves the vPE again
at once can meet the case.

The engine takes the second way ("Reads against writes" in the
specification): the load of a vPE ends only when no merger entry of that vPE
is reading or writing and every write of it is answered, and the entries
still waiting are freed then. The model keeps the first way. A scratch bench
with a write latency of 300 cycles against a read latency of 10 ran this
sequence 32 times with no overlap, and the bench's memory now fails any write
of a beat while another ID's write of it is outstanding. The repository's
bench has one latency for reads and writes, so no bench run reaches the
case.

PL1, event write takes the acknowledge write's cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2 (8192 at priority 1, 8194 at priority 0).

#. Cycles 0 to 2: a set of 8192 is written and offered from its row, and the
   row buffer holds line 0.
#. Cycle 3: the core acknowledges 8192, and a set of 8194 arrives.
#. Cycle 4: the acknowledge clears 8192 in the row buffer and owes its write.
   In the same cycle the event read of line 1 is issued.
#. Cycle 5: the event write of line 1 has the port, offers 8194 from its row
   and loads the row buffer with line 1. The owed write of line 0 is lost, and
   the SRAM still shows 8192 pending, so it would be offered again.

PL2, acknowledge loses its row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycles 0 to 2: 8192 is written and offered, and the row buffer holds line 0. A
   set of 8194 arrives in cycle 2.
#. Cycle 3: the core acknowledges 8192, and the event read of line 1 is issued.
#. Cycle 4: the acknowledge needs line 0 in the row buffer, but the event
   write of line 1 offers 8194 (better than the held 8192) from its row and
   loads the row buffer with line 1 in the same cycle.

PL3, tree result overwrites an event's offer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycle 0: a mask request (mask 1, group 0 only) and a set of 8192
   (priority 1, group 0).
#. Cycle 1: group 1 is disabled, so the held candidate is voided and a scan
   starts. The event read of line 0 is issued, and a second mask request
   (mask 2, group 0 only) arrives.
#. Cycle 2: the event write makes 8192 the held candidate. In the same cycle
   the tree, working on the keys from before the write, finds nothing and
   clears the held candidate and the offer. The mask re-decision then has
   nothing to offer.
#. Nothing else happens. 8192 is eligible and never offered.

PL4, event compared with the offer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycle 0: a mask request (mask 1) and a set of 8192 (priority 1).
#. Cycle 1: mask 1 applies, the event read is issued and a mask request with
   mask 2 arrives.
#. Cycle 2: 8192 does not pass mask 1, so it cannot beat the (empty) offer,
   and the rescan is skipped. The held candidate stays empty. The mask 2
   re-decision compares the empty held candidate and offers nothing.
#. 8192 is eligible and never offered.

PL5, re-decision misses a held candidate of the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycle 0: a set of 8192. Cycle 1: the event read is issued and a mask
   request (mask 2, both groups) arrives.
#. Cycle 2: the event write makes 8192 the held candidate and offers it. The
   mask re-decision in the same cycle reads the held register as it was at the
   start of the cycle (empty) and withdraws the offer.
#. 8192 is eligible and never offered.

PL6, select against an old threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycles 0 to 2: a set of 8192 (priority 1) is written and offered. A mask
   request (mask 1, group 0 only) applies in cycle 2, withdraws the offer,
   disables group 1, voids the held candidate and starts a scan.
#. Cycle 3: the tree picks line 0, and a mask request with mask 2 (group 0
   only) arrives.
#. Cycle 4: the row read registers the threshold from mask 1. The mask 2
   request applies in the same cycle and finds no held candidate.
#. Cycle 5: the select compares 8192 against mask 1 and offers nothing. 8192
   is eligible under mask 2 and is never offered.

PL7, group change without a scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycle 0: a mask request (mask 1, both groups) and a set of 8192
   (priority 1, group 0).
#. Cycle 1: the event read is issued and a mask request (mask 2, group 0
   only) arrives.
#. Cycle 2: the event write makes 8192 the held candidate, which does not
   pass mask 1. The second mask request disables group 1, which voids the
   held candidate.
#. No scan runs. 8192 is eligible under mask 2 and never offered.

PL8, summary counts only the enabled groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2 (8193 at priority 0 in group 1).

#. Cycle 0: a mask request (mask 1, group 0 only) and a set of 8193.
#. Cycle 1: group 1 is disabled, the event read is issued and a mask request
   (mask 1, both groups) arrives.
#. Cycle 2: the event write leaves line 0's summary with no candidate,
   because group 1 is disabled. The mask request enables group 1 in the same
   cycle, and line 0's key says no candidate while 8193 is pending. The tree
   would never pick line 0.

With the key check removed from a scratch copy, the same inputs end at the
group-enable check: the tree in cycle 3 finds no line although 8193 is
eligible.

PL10, second crossed acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 1 (8193 at priority 1, 8195 at priority 0, both group 1).

#. Cycles 0 to 4: 8193 is set and offered, then cleared. Its offer stands
   until the rescan, and a set of 8195 arrives.
#. Cycle 6: 8195 is offered from its row. The core, which still sees 8193,
   acknowledges it. The acknowledge crossed the new offer.
#. Cycle 7: the crossed acknowledge waits for its read-modify-write. A mask
   request for group 0 alone arrives.
#. Cycle 8: group 1 is disabled and 8195 withdrawn, but the core has already
   taken 8195 (it preempts priority 1) and acknowledges it.
#. Cycle 9: a second crossed acknowledge arrives while the first still waits.

The interface allows ``cpu_req_ready`` low for at most two cycles. A crossed
acknowledge waits for a free port cycle for its read and write, so that limit
must be lifted for this case, or the quad needs a deeper crossed-acknowledge
queue.

PL11, offer during a switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 4 (8192 at priority 0 in group 0).

#. Cycle 0: the residency request is captured.
#. Cycle 1: the mirror is set to mask all and the start fence is awaited. A
   link that is still ready takes a mask request (mask 1, both groups), and a
   set of 8192 arrives ahead of the fence.
#. Cycle 2: the mask request reopens the mirror, and the event read is
   issued.
#. Cycle 3: the event write offers 8192 of the outgoing vPE from its row,
   while the switch waits for its fence.

The rule has two halves, and either one alone keeps offers out of the switch
in the model, because the residency request masks the mirror and only a mask
request can open it again. The variant therefore drops both the low ready and
the switch guard of the offer decisions. The RTL keeps both (``block_next``
and ``switching_q`` in the offer decision).

PL12, keys that keep the old enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 2.

#. Cycle 0: a set of 8193 (priority 0, group 1). Cycle 1: a mask request
   (mask 1, group 0 only) arrives.
#. Cycle 2: the event write puts 8193 in line 0's group 1 summary, and the
   mask request disables group 1, so line 0's key has no candidate. A mask
   request (mask 1, both groups) arrives.
#. Cycle 3: group 1 is enabled, but a key written only with its summary still
   has no candidate for line 0 while 8193 is pending.

PL13, active SGI offered again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 7 (the SGI at priority 1, group 0).

#. A set of the SGI is taken, and mask requests set mask 2. The SGI is
   offered.
#. The core acknowledges the SGI. The quad clears its pending bit, sets its
   active bit and APR bit 1, so the running priority is 1.
#. A second set of the SGI makes it pending and active. At priority 1 it
   cannot preempt its own handler.
#. A configure event gives the SGI priority 0, which is below the running
   priority. Without the active bit in the SGI best, the SGI is offered while
   its handler still runs.

PL14, vLPI ahead of an SGI of equal priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 6 (the SGI and 8193 both at priority 0 in group 1).

#. A set of 8193 and a set of the SGI are taken.
#. A select that lets a vLPI of the SGI's priority pass offers 8193 and holds
   it. The settled offer is 8193, where the cluster's order (priority, then
   INTID) gives the SGI.

PL15, SGI offered in the cycle of its clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration 6.

#. Cycle 0: a set of the SGI. Cycle 1: a clear of the SGI.
#. Cycle 2: the set is taken, the SGI is pending at the end of the cycle, and
   a re-decision is owed.
#. Cycle 3: the clear is taken. The re-decision reads the SGI best as it
   stood at the start of the cycle and offers the SGI, which is no longer
   pending at the end of the cycle.

Variants without a counterexample
---------------------------------

``SELECT_CHECKS_SUMMARY`` (the select result must equal the key that the
tree used) no longer gives a counterexample when it is removed, and the
counterexample target lists it. The keys are now worked out from exact
per-group summaries, and a group-enable change rewrites them, so no key is
better than its line. The one source of such keys left in the RTL is the
summary of an event write that raced a scan and is taken without a rescan. The
model does not have that rule, because every event write during a scan makes
the scan run again (PL3). Showing the check would need the RTL's race compare
in the model, which would replace PL3 and is not done. The check stays in the
model, as it does in the RTL.

Three further rules were tried in an earlier version of the pipeline model
and are not needed, so the model does not have them:

* A scan read of the row buffer's line does not need to take the row buffer.
  With PL1 and PL2 the acknowledge write always lands in cycle 2, before any
  scan read in cycle 3.
* The clean needs no wait for earlier writes. The fence leaves the queue at
  the earliest in the write cycle of the event read ahead of it, so the first
  clean read follows that write.
* The select may always replace the held candidate with its result.
