Design review
=============

The design reviewed is the redistributor cluster as planned before any RTL was
written: four quads caching the vLPI lines of sixteen cores, a table engine for
context switches and non-resident events, and a top with the event router,
doorbell path and ring node, as described in "Redistributor cluster
specification". The plan was checked against the requirements with concrete
cases, and each fault that a case could show was fixed in the plan before
design work started.

The table keeps one row per finding with its failing case, its severity, the
fix, and the test or run that covers it. The status column gives the result of
the bench at commit d33fb3f (``signoff run --only lock,design,bench``, all 12
runs pass), of ``make model``, and of the placement and routing records in ``runs/``. "Planned" means a
script or flow step that does not exist yet. Bench runs are selected with ``+test=NAME``. The sustained workload
(``+test=workload``) gives the throughput figures and the activity for power
and is not tied to one finding. The Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A (priority 2) and B (6) are pending. A is taken, B is blocked by the
       running priority, and after A's end of interrupt nothing rescans, so B
       waits for an unrelated event. A mask request that only lowers the mask,
       and an acknowledge that crosses a newer offer, fail the same way.
     - serious
     - The offer is re-decided after every acknowledge (standing or crossed),
       end of interrupt, mask request and event that changes the best, and an
       offer that no longer passes is withdrawn. A held candidate per core
       makes end-of-interrupt and mask decisions one compare.
     - ``+test=redecide``, with ``ack_to_offer_cycles`` on every case
     - redecide passes, with acknowledge to offer at 9 cycles
   * - R2
     - vPE 5 is switched out of core 2 inside a priority-3 handler. A kept APR
       blocks vPE 9's interrupts, and a cleared one lets vPE 5 return with its
       handler preemptable at equal priority.
     - serious
     - The priority context belongs to the CPU interface. A residency request
       sets the quad's mirror to "mask all, nothing active", and a mask
       request with restore reloads mask, group enables and the 16-bit APR.
     - ``+test=switch_context``
     - switch_context passes
   * - R3
     - A merger read of pending beat 6 of vPE 9 is issued just before vPE 9
       switches in, the load reads the old beat, and the entry retires before
       lines 48 to 55 pass, so the bit is lost. AXI also lets a merger read
       overtake the clean's write of the same beat.
     - serious
     - Merger entries for a vPE being loaded are applied to its lines until
       ``LINE_DONE``. A merger read of a beat waits for any outstanding write
       to that beat.
     - ``+test=switch_race`` with reordered memory responses, ``model/switch.m``
     - switch.m passes; switch_race passes
   * - R4
     - 72 beats into a 64-row single-port staging SRAM and 64 lines out take
       at least 136 port cycles (``L`` + 151 or more). A clean interleaved
       with the load holds the last write beat for line 63, which puts the
       write response in series (2 ``L`` + 85).
     - serious
     - A pending beat is read ahead of each group of 8 configuration beats,
       lines are assembled in a holding register and streamed to the line
       bus, and the staging buffer keeps only lines that the quad cannot take.
       The clean runs back to back first, so its write round trip overlaps the
       read latency.
     - ``+test=switch_latency +latency=0`` and ``+latency=100``, with traffic
       on the other cores
     - passes, with at most 103 cycles of switch time over the runs
   * - R5
     - With 8 merger entries each held for a memory round trip, nine events
       to nine non-resident vPEs followed by resident traffic hold
       ``evt_ready`` low for about 100 cycles. A held ``dbl_ready`` or a
       switching vPE does the same.
     - serious
     - A queue per destination after the residency lookup, a 256-bit doorbell
       vector that never blocks events, a switch FIFO for the two vPEs of a
       switch, and a merger sized from the latency. The specification states
       the sustained non-resident rate.
     - ``+test=backpressure``, which checks the resident rate and measures the
       non-resident rate
     - backpressure passes: resident 100%, non-resident 21 per 100 cycles
   * - R6
     - The engine sends ``LINE_DONE``, a clear-pending for vPE B is routed to
       the engine one cycle later, and a set-pending for the same INTID goes
       straight to the quad and is applied first, so the interrupt is lost.
     - serious
     - The router is the ordering point. It marks the core resident and puts
       an end fence into the engine stream in the same cycle. The engine
       forwards every event ahead of the fence before ``LINE_DONE``, and the
       quad takes direct events only after ``LINE_DONE``.
     - ``+test=switch_race`` with a set and a clear of one INTID around the
       end of a switch, ``model/switch.m``
     - switch.m passes; switch_race passes
   * - R7
     - With both Gray pointers of a ring FIFO at 6, ``ring_rst_n`` alone zeroes
       one side and the mesh side replays old entries, which leave on
       ``ring_out`` without a ready. A mesh reset during a switch leaves read
       beats and a half-sent write burst in the interconnect.
     - serious
     - Each ring FIFO resets as a unit, with both halves held and released
       together by a handshake. The AXI interconnect port is reset with
       ``mesh_rst_n``.
     - ``+test=reset_mesh`` and ``+test=reset_ring``, each in mid-traffic
       with an access in the first cycle after the reset
     - reset_mesh and reset_ring pass
   * - R8
     - At a four-state power-up the gate enables come from gated flops and
       stay unknown, so ``cpu_off_valid`` stays unknown. A mesh reset during
       the idle run reaches no gated flop, and a ring read while idle never
       wakes the mesh side.
     - serious
     - The reset synchronisers and pipeline, the wake logic and the mesh half
       of the ring crossing stay on the ungated trunk, and every gate enable
       includes the synchronised reset.
     - ``+test=idle`` with a reset and a ring read, and the four-state
       simulation (Icarus, no control output unknown after reset)
     - idle passes; the four-state simulation (``make check-xprop``) passes on
       the synthesised netlists of all three levels, with no control output
       unknown in 2,278 cycles after reset
   * - R9
     - With the top trunk balanced to the partition clock pins, top flops are
       clocked about 250 ps before partition flops. That is 250 ps of flat
       skew against 100 ps, and every top-to-partition path needs hold repair.
     - serious
     - The top's clock tree synthesis takes each partition's measured
       insertion delay as the latency of its clock pin, so top flops land
       with the partitions' flops.
     - flat insertion-delay and skew script across the hierarchy
     - run, missed: on sign-off's final netlists and SPEF of all three
       levels ``make check-flat-timing NETLIST_SOURCE=signoff`` reads 1,115.9
       ps of insertion and 314.2 ps of skew at the slow corner (flat setup
       -249.3 ps, hold -116.4 ps at the fast corner). The top's flops do
       land with the partitions' flops, but at about 1 ns, since the
       partitions' own trees take 480 to 650 ps behind their clock pins
       (run record "The top on the routed partitions, to GDS")
   * - R10
     - An event costs a read-modify-write and a rescan read, and a taken
       interrupt adds an acknowledge write and two rescan reads, which is 6
       port cycles against the 4 that one event per four cycles allows.
     - serious
     - An event that beats the offer is offered from its modified row,
       rescans that cannot beat the offer are skipped, the end of interrupt
       uses the held candidate, and events for one line share a
       read-modify-write, so a delivered and taken vLPI costs 4.
     - ``+test=core_rate`` (``core_event_interval`` with cores that
       acknowledge every offer), ``model/pipeline.m``
     - core_rate passes, 4 cycles; pipeline.m passes
   * - R11
     - A quad 108 um high leaves 14.4 um between the SRAM pairs and 10.4 um
       after the halos, so those rows get no taps. The die's west edge has no
       room for the AXI port buffers.
     - serious
     - Quad about 166 x 112 um, a 5 um west port-buffer strip, and a die of
       about 451 x 246 um (1.83:1).
     - floorplan check in CI (``flow/check_floorplan``) and signoff placement
     - in the freeze outlines (quad 225.936 x 129.6 um, engine 114.912 x
       127.44 um, die 606.336 x 281.472 um) ``make check-utilization``
       passes on the placed partitions, 49.6% and 51.1%, and sign-off's
       placement check passes at all three levels on the routed databases
       (run records "The quad on the frozen RTL, routed to GDS" and "The
       top on the routed partitions, to GDS"); with the outlines of 02ff377
       it read 49.5% and 51.6%
   * - R12
     - During a switch the outgoing vPE's events are merged into its beats
       and no doorbell rule applies, so a guest descheduled while waiting
       sleeps through them.
     - minor
     - The old vPE is non-resident from the residency request, and at the
       clean its doorbell is requested when it is enabled and any line held a
       candidate.
     - ``+test=switch_context``, ``model/switch.m``
     - switch.m passes; switch_context passes
   * - R13
     - Group 1 is disabled and line 3's stale summary is 2 (group 1). Row 3
       also holds a group-0 vLPI at 20, and line 7 one at 4. The tree picks
       line 3 and 20 is offered.
     - minor
     - The select result must equal the summary that the tree used, or the
       summary is corrected and the tree runs again.
     - ``+test=redecide`` toggling group enables with candidates in both
       groups, ``model/pipeline.m``
     - redecide passes; pipeline.m passes
   * - R14
     - INTID 10,240 maps to line 64 (the SGI index) or wraps to line 0, and to
       the SGI save beat in memory.
     - minor
     - The router checks the window (8192 to 8192 + 32 x ``LINES`` - 1, SGIs
       below 16) and drops and counts the rest in ``RANGE_DROPS``.
     - ``+test=range`` with the drop count read over the ring
     - range passes
   * - R15
     - The select stage was given 790 ps after the row read without OCV on
       the clock branches, and a 33-way compare for the SGI candidate would
       add a logic level.
     - minor
     - With 20 ps of clock OCV the sum leaves 769 ps, and the select logic is
       designed to 730 ps. The threshold min(mask, 2 x running priority, SGI
       best) is formed in cycle 3, so the select compares against one value.
     - placed timing of the select stage at the slow corner, both revisions
     - routed, missed: on the quad's final database of run record "The
       quad on the frozen RTL, routed to GDS", with its extracted
       parasitics at the slow corner, the worst register-to-register paths
       end in a row summary of core 3 (-54.7 ps) and in a key register of
       core 3's select stage (-45.7 ps), behind the port paths (-77.2 ps);
       read by a scratch STA session (``report_checks -from
       [all_registers] -to [all_registers]``), not by a project check.
       Before: 0.0 ps placed at d33fb3f, -6.3 ps placed in the outline of
       02ff377, and a row-to-key path of core 0 at -42.8 ps after its
       global route (run record "Partitions from placement to routing at
       02ff377")
   * - R16
     - A 7-bit tag cannot hold an 8-bit owner, so vPE 5 and vPE 69 share a
       tag.
     - minor
     - No change. The tag is a partial tag by design (valid and vPE[5:0]) and
       serves as an integrity check, and the residency map records the owner.
     - ``+test=switch_context``, which checks that ``TAG_ERRORS`` stays zero
       through switches
     - switch_context passes with ``TAG_ERRORS`` at zero

The Murphi models check ownership, data, order and deadlock at the smallest
size at which requests collide. ``model/switch.m`` covers R3, R6 and R12, and
``model/pipeline.m`` covers R10 and R13. What each model leaves out, and any
decision taken in writing it, goes into the specification with the model's run
record.

Second review
-------------

A second reading of the plan against the requirements found six more cases.
Each is settled in "Redistributor cluster interfaces" and has a directed test
in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Group 1 is disabled when vLPI 8192 of group 1 becomes pending on an
       otherwise empty line. Line summaries that count only enabled groups
       show no candidate there, so enabling group 1 offers nothing until
       something else touches the line. Disabling a group leaves up to 32
       stale summaries, each costing another pass of tree, read and select.
     - serious
     - Each line summary keeps a candidate flag and best priority per group,
       and the current group enables are applied at the tree's inputs.
     - ``+test=redecide``
     - fixed in the quad; redecide passes, with the offer 6 cycles after the mask request
   * - S2
     - Core 0 runs vPE A with 8200 pending, requests residency for B and
       sends B's mask request with restore right behind it. The restored
       mirror lets the held candidate, one of A's lines still in the cache,
       be offered to B, and B's acknowledge clears A's pending bit.
     - serious
     - No offer for a core from its residency request until its switch
       ends. Requests captured behind the residency request only update the
       mirror, and the offer is decided when the switch ends.
     - ``+test=switch_context``
     - already handled by the link, whose ready stays low from the residency
       request until the switch ends, so no request is captured behind it;
       the quad now also decides no offer in that time; switch_context passes
   * - S3
     - With a read latency of 100 cycles, an event for the outgoing vPE A
       arrives after A's pending beats have been written. Forwarded down the
       line bus with the incoming vPE's events, it sets the bit in B's lines,
       A's memory never sees it, and A's doorbell is not rung.
     - serious
     - Events for the outgoing vPE go to the merger for the whole switch and
       never to the line bus. An entry whose beat has left waits for the clean
       write's response and then does its own read-modify-write, and a
       set-pending follows the non-resident doorbell rule.
     - ``+test=switch_latency +latency=100``
     - already handled by the engine's merger, which the new test confirms;
       the switch passes
   * - S4
     - A clear pending for a vPE that is not resident, or one that meets a
       set in the switch FIFO, is lost when merger entries and outgoing
       beats can only OR bits in, so the vLPI is delivered later.
     - serious
     - Merger entries hold set and clear operations in order of arrival, and
       switch FIFO events are applied in order by kind, so the latest event
       decides each bit.
     - ``+test=switch_context``, ``+test=workload``
     - already handled by the merger's set and clear operations, latest
       first; switch_context passes
   * - S5
     - The vPE table's valid and doorbell-sent bits are in SRAM, which no
       reset clears. A random valid bit at power-up sends a merge to a random
       address, and a doorbell-sent bit kept over a mesh reset silences the
       vPE's doorbell.
     - serious
     - The engine writes zero to all 256 entries after every mesh reset,
       with the mesh domain held as in reset until it ends, and software
       reloads the table.
     - ``+test=reset_mesh``, with the table SRAM's model starting random in
       every run
     - fixed in the engine and the top's reset unit; reset_mesh and range pass
   * - S6
     - A ring read is inside the crossing when ``mesh_rst_n`` is asserted
       alone. The reset empties both FIFOs and the requester, which was not
       reset, waits forever.
     - serious
     - The ring side keeps each forwarded request until its response returns
       and answers it with an error once it sees the mesh reset.
     - ``+test=reset_mesh``
     - already handled by the ring node; reset_mesh passes

Clock plan review
-----------------

The clock plan of "Redistributor cluster specification" (Clocking) was
rewritten after the first full pass, and reviewed against the requirements
alone with the same method. Stage delays were taken from the kit's slow and
fast libraries. The status column gives the result of the partitions' tree
stage on the RTL of 5921fad (run record ``clock-groups``) where it settles a
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Insertion at the slow corner to the farthest register of Q1 or Q3.
       With library delays (a BUFx12 stage with its wire about 51 ps, not
       30), the trunk from the west pin to the Q1 pin costs about 358 ps,
       the quad's tree 215 ps and its gates 80 ps, 654 ps in all against
       the 600 ps limit.
     - serious
     - Stronger, faster clock cells: SLVT BUFx16f trees and SLVT gates in
       the partitions, one tree per group from the clock pin, and the top's
       trunk on M6 and M7 with the same buffers at longer spans. The budget
       takes the partition's measured figure.
     - the tree stage of each level, ``make check-flat-timing
       CHECK_STAGE=4_cts``
     - engine: gated registers at 258 ps mean from its clock port, port
       drive included; top open
   * - C2
     - Skew with variation. From Q0's east pass-through register to Q1's
       west input register each clock path has about 450 ps that the other
       does not share, and 5% of both is 45 ps, so the budget sums to
       110 ps.
     - moderate
     - The variation term is 5% of both non-common paths. The trunk splits
       for Q0/Q1 and Q2/Q3 in the channel between the quad columns, so the
       non-common delay stays at or below 300 ps.
     - ``make check-flat-timing``
     - missed at the tree stage: flat skew 102.7 ps at the slow corner and
       120.4 ps at the fast one (run record ``base-route-converged``)
   * - C3
     - Hold at the fast corner at the quads' input ports. Delays scale by
       about 0.6, not 0.5, from slow to fast, so a top or quad register
       launching into a quad's input register is short of hold by 25 to
       37 ps.
     - moderate
     - The quad's input ports get their hold delay inside the partition,
       from the minimum input delays of its port budgets, so that its
       timing view carries it.
     - the top's hold at the fast corner after its tree
     - missed at the tree stage: flat hold -24.0 ps at the fast corner, the
       engine's ``line_data[0]`` clocked at 270.2 ps into the top's
       ``south_line_data[0]`` clocked at 336.7 ps (run record
       ``base-route-converged``)
   * - C4
     - Scan shift with ``scan_en`` high loses edges if a gate's test enable
       is tied low, as Yosys ``clockgate`` leaves it.
     - serious
     - None needed. The scan swap joins the test enable of every gate that
       Yosys adds to ``scan_en``, the RTL wrappers take ``scan_en``, and the
       copies that the tree stage makes keep the same net.
     - ``make check-scan``
     - 12 of 12 chains intact on the last full pass
   * - C5
     - A gate behind another leaf gate: flops under a wrapper gate that have
       enables of their own get a Yosys gate behind the wrapper, three gates
       with the root, the structure that needed the twelve-buffer chain.
     - moderate
     - Such wrappers are removed and their enables folded into the
       registers' own (5921fad). The tree stage splits large leaf gates
       into copies at their registers.
     - ``make check-clock-depth``
     - fixed; the check fails on the frozen RTL and passes now
   * - C6
     - Waking the root gate. An event or acknowledge that reaches an idle
       quad lands in an input register on the ungated net while the root
       gate is closed.
     - moderate
     - None needed. The root enable takes the registered valids of those
       input registers (link heads, event pushes, line hits, responses), so
       the gate opens in the next cycle, which the acknowledge-to-offer
       cycle table counts.
     - ``+test=idle``, ``+test=core_rate``, the sweeps
     - existing design; the bench passes
   * - C7
     - The idle inventory leaves out the top, whose tree and about 150 leaf
       gates' clock pins toggle in idle, about 0.8 pF of 3.1 pF.
     - minor
     - Counted. The idle ratio is measured on the tree stage's netlists of
       all three levels.
     - ``make check-power CHECK_STAGE=4_cts``
     - measured at the tree stage: 11.9% on placement parasitics (run record
       ``clock-groups``)

SGI plan review
---------------

The final revision's plan for virtual SGIs ("Final revision" in
"Redistributor cluster specification" and "Virtual SGIs" in the interface
document) was reviewed against the requirements alone with the same method.
Scan cycles count from the start of a scan, so the threshold is registered in
cycle 3. ``L`` and ``Lw`` are the read and write latencies. Every finding was
accepted except the part of V8 noted in its row. The status column gives what
has run on the final revision's RTL, models and bench. The bench figures are
from ``make bench REVISION=final`` on aa2dedd, which holds the engine's SGI
beat of 4dfbc9f (run record ``sgi-final-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - Mask 31, no APR bit set, vLPI V at priority 10 held and no offer
       standing. A vLPI event starts a scan, SGI 2 (priority 6) is set in
       cycle 2 and cleared in cycle 3. The threshold registered in cycle 3
       is 6, so V fails and no SGI is eligible at the pick. Nothing is
       offered and nothing decides again, so V waits for an unrelated event.
       A configure that disables SGI 2 does the same.
     - serious
     - The SGI best no longer enters a threshold registered in cycle 3. Every
       decision takes it from its register in its own cycle, and every
       change of the SGI best leaves a decision owed from the held candidate,
       which waits until no scan of the core is in flight and so also follows
       any scan that was under way at the change.
     - ``model/pipeline.m`` invariant "settled offer is the best eligible
       vLPI or SGI" (a quiet core whose best eligible candidate passes has
       it offered); ``redecide``, an SGI set and cleared at ten offsets
       around the scan of a group-enable change and at nine gaps behind a
       vLPI's set, on cores 3 and 6
     - pipeline.m takes the SGI best at the pick and passes (7,692,474
       states, 201 s); the bench case passes on the quad's RTL
   * - V2
     - An SGI set reaches an idle core (no vLPI pending, no scan owed). The
       plan names no step that makes it an offer and gives no latency. A
       configure and a change of group enables are the same.
     - moderate
     - The interface gives the offer latency of every SGI event and of a
       group-enable change with SGIs ("Offer timing" under "Virtual SGIs").
     - ``redecide``: an SGI event (6 cycles on core 3, 7 on core 6), an
       end of interrupt naming an SGI (3), a mask request that keeps the
       group enables (2) and one that changes them (9)
     - pass; the acknowledge of an SGI is held only to the 9 cycles of any
       acknowledge, since no case was found whose next offer passes the
       new running priority
   * - V3
     - Configure (operation 2) has no field map, so a testbench cannot build
       one, and it is not said whether it touches pending or active.
     - moderate
     - The interface gives every bit of an event of kind 3 in a table
       ("SGI events").
     - the bench's SGI events, built from that table
     - written; used by every run on the final revision
   * - V4
     - vPE A is not resident. SGI 7 is set while disabled and then a
       configure enables it. Only a set asks for the doorbell, so A holds a
       pending, enabled SGI and its home core is never told.
     - moderate
     - A merge of the SGI beat asks for the doorbell whenever it makes an SGI
       pending and enabled that was not both before, whichever operation did
       it.
     - ``switch_context``: a set of a disabled SGI of vPE 22, which is not
       resident, rings nothing, and the configure that enables it rings;
       ``make engine-sgi`` checks the same on the engine alone;
       ``model/switch.m`` has no enable bit and does not cover it
     - passes with the engine of 4dfbc9f
   * - V5
     - Requirement 4 says that a switch moves 80 beats. At the planned 64
       lines the final revision moves 73 reads and 9 writes, 82 beats, and
       the plan does not list it as a change.
     - moderate
     - Listed as a change against the requirements that the final drop must
       have accepted ("Changes against the requirements" under "Final
       revision"). At the built 32 lines a switch moves 42 beats.
     - the specification
     - open until accepted
   * - V6
     - The plan's terms grow by 1 cycle on the load side and by 4 on the
       write side at 64 lines, but it claims about 6 at 32 lines. If 6 also
       held at 64 lines the zero-latency switch would take 151 cycles
       against 150.
     - moderate
     - Each term derived at the built 32 lines from the base's measured
       switches, with one bound for verification (116 cycles beyond the
       read latency), and the 64-line margin derived again from the same
       measurements ("Save and restore").
     - ``switch_cycles`` of the final revision's bench against 116
     - 115 at most over the 12 runs (``redecide``); the base measures 110
   * - V7
     - A 10% quad growth is 2,200 cells. The plan's structure needs at least
       2,340 before decoders, the pick, save multiplexers and clock gates, a
       fuller count is about 3,500 (+16%, about 58% utilization), and the
       engine's 16 merge slots per entry are not counted.
     - moderate
     - The final revision is synthesised at every level and the measured
       cells replace the estimate ("Size" under "Final revision"). If the
       quad passes 56%, the four cores share one 16-way minimum in turn,
       which saves about 760 cells and costs 6 cycles from acknowledge to
       offer.
     - synthesis of both revisions (``make build/vrd_quad/1_synth.v``,
       ``REVISION=final``)
     - synthesised: quad 61,354 cells against 56,912 (+7.8%), about 51%
       utilization estimated from its area; engine 48,884 against 36,793
       (+32.9%), about 60% estimated, over its 52% target; placement not
       run
   * - V8
     - No outcome is given for operations that meet on one SGI in one cycle.
       An acknowledge and a set of SGI 4 together must leave it pending and
       active. SGI 4 offered at priority 4, configured to 20 and then
       acknowledged sets APR bit 2 or bit 10, which decides whether a vLPI at
       priority 12 preempts.
     - moderate
     - The interface gives the outcome of each pair of set, clear,
       configure, acknowledge, end of interrupt, save and load on one SGI.
       The acknowledge sets the APR bit of the SGI's priority when it is
       applied (bit 10 in the case), not of the offered one. That part is
       rejected: a vLPI acknowledge already works so, and the offered
       priority of an acknowledge that crossed later offers would need 80
       flops a core to keep.
     - ``redecide``, one case per row of the pair table, and the V8 case
       itself: SGI 4 offered at 4, configured to 20 and acknowledged, under
       which a vLPI at 12 keeps its offer
     - pass
   * - V9
     - A mesh reset at cycle 100 of a switch to B with ``L`` = 120. B's SGI
       beat returns near cycle 205, after a switch to C has read under the
       same ID at cycle 121, so C's flops take B's beats. A late ``BRESP`` on
       ID 0 is taken for the next write.
     - moderate
     - The interconnect port is reset with ``mesh_rst_n``, an integration
       requirement, and no response of a transaction issued before a mesh
       reset reaches the cluster after it. "May or may not land" is gone.
       The memory's copy of a beat whose write was in flight is undefined,
       and software restores it.
     - ``+test=reset_mesh``; planned final-revision case of a switch right
       after a mesh reset with read responses still due
     - base reset_mesh passes; on the final revision reset_mesh carries SGI
       traffic and restores a beat written by software after the reset, and
       passes; the case of a switch right after a reset with read responses
       still due is not written
   * - V10
     - With ``L`` = ``Lw`` = 100 the merge-in-flight exception gives 260
       cycles against 250. Requirement 4 has no exception, and every SGI to
       a vPE that is not resident starts such a merge.
     - minor
     - The base revision no longer has the exception (6687397): every
       merger write leaves a copy of its beat in the staging SRAM and the
       load takes the beat from there. SGI merges use the same copy.
     - ``model/switch.m`` rule "engine takes merger copy";
       ``switch_latency +latency=100`` on the final revision
     - switch.m passes with the copy (7,293,328 states, 289 s);
       ``switch_latency`` switches vPE 10 in with a merge write of its SGI
       beat in flight, 102 cycles at zero latency and 80 at 100 cycles;
       ``make engine-sgi`` holds a merge write for 300 cycles on the engine
       alone and passes
   * - V11
     - Software may write the SGI beat of a vPE that is not resident. A
       merge that read the beat earlier and writes later loses the write,
       and a switch back from the beat store skips it.
     - minor
     - Software writes a vPE's SGI beat only after a mesh reset or before
       the vPE's first residency, and before any SGI event for the vPE.
       After that it uses configure events.
     - the interface ("SGI save beat")
     - written
