Surviving mutants of the partitions' full runs
==============================================

The first full sign-off runs of the engine and the quad drew mutants over
each partition's RTL. The engine passed its bar with ten survivors, and
the quad failed its "all" draw at 80% (24 of 30) with six survivors there
and five in the control draw. The bench got directed phases and checks for
every survivor that changes behaviour at the cluster's pins, and each new
check was seen to fail on its mutant: the run's own mutated netlist was
built against the new bench, or the mutation was applied by hand to a
scratch copy of the RTL outside the repository. The same draw was then
repeated with ``signoff run signoff/vrd_NAME.toml --only mutants -j 3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First full run
     - With the new bench
     - Bar
   * - engine
     - all
     - 26 of 30
     - 30 of 30
     - 85%
   * - engine
     - control
     - 14 of 20
     - 17 of 20
     - 70%
   * - quad
     - all
     - 24 of 30 (80%), FAIL
     - 25 of 30 (83.3%), FAIL
     - 85%
   * - quad
     - control
     - 15 of 20
     - 16 of 20
     - 70%

The bench's twelve runs pass on the unmutated RTL in about 31 s.

New checks
----------

- The memory can raise each AXI ready only after it sees the valid, as AXI
  allows (``backpressure``). A master that waits for ready first deadlocks
  against it (engine mutant 8, caught by the bench's watchdog).
- Reads of each vPE's pending beats are counted, and a set-pending folded
  into a clean may cause no read of that vPE's beats (engine 97, 107 and
  99).
- A held switch with a set and two clears queued for the incoming vPE, the
  last at slot 31 of its line (engine 1), and switches between vPEs whose
  table entries are not valid, with bursts of sets across each switch start
  (engine 18 and 24).
- Every timed acknowledge, end of interrupt and mask request must see its
  next offer within 9 cycles, and the offer may not rank below a vLPI that
  has been eligible and unchanged for 48 cycles (quad 94).
- ``core_event_interval`` above 4 and an event rate under 100% fail their
  runs instead of only printing the figure.
- A mask request that opens the mask over a candidate that an event set
  just before must give an offer within 2 cycles (quad 29).

Survivors left
--------------

These change nothing that the specification defines or bounds at the pins,
as far as the probes below could show. They stay survivors: the design and
the draw are not changed for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the pins don't show it
   * - engine 93
     - ``active && !table_wait`` with ``!table_wait`` held at 1
     - the old vPE's table lookup starts one cycle early, in the cycle that the new entry's response frees the port (43 such grants counted in a scratch copy)
   * - engine 96
     - new AXI errors left out of ``error_pulse``
     - ``ctl_axi_error`` pulses a cycle later with the same count; no latency from a response to ``AXI_ERRORS`` is specified
   * - engine 103
     - address valids left out of the AXI unit's ``busy``
     - every address valid belongs to a unit that stays busy until its response (0 differing cycles counted in the twelve runs)
   * - quad 6
     - bit 7 of the clean's mismatch count held at 0
     - the count restarts at every clean, which reads 32 lines, so it never reaches 128
   * - quad 28
     - bit 1 of the incoming tag held at 1
     - tags are written from the incoming tag and compared with the same register one switch later, so vPE numbers merge consistently and no legal sequence gives a stale tag
   * - quad 23
     - line-bus event valid left out of ``from_queue``
     - needs a line-bus event still waiting when queue events are unblocked; 0 occurrences counted in the twelve runs
   * - quad 26
     - fence kind left out of ``pair_start``
     - events for one line then take a read-modify-write each; at the specified rate the port never overflows (interval stays 4). Now caught by the queue checks below
   * - quad 15
     - line compare inverted in ``event_hazard``
     - a false block only while an acknowledge waits, whose own rescan absorbs it; the event's offer comes a few cycles later, which nothing bounds (17 occurrences, no effect at the pins)
   * - quad 102
     - ``~pick_empty`` held at 1
     - an idle core keeps rescanning, so only its clock gate stays open
   * - quad 106, 107, 109
     - select match held at 1; ``~scan_busy`` and ``~load_now`` held at 0
     - the conditions occurred 5 times (all during a switch, when nothing can be offered), 0 times and 0 times over the twelve runs

The quad's "all" draw therefore stays under its bar, and stands as a row in
``signoff/pending``. Counts of occurrences come from scratch copies of the
RTL with the mutations applied by hand to all sixteen cores and switched by
a plusarg.

Weak points of the new checks: the folded-event phase has 20 to 25 cycles
of margin before the clean reaches the beat, the bursts assume a 3-cycle
table lookup, the fold check covers one read port of the switch FIFO,
engine mutant 8 is caught only by the 60,000-cycle watchdog, the memory
never returns a B error, and the next-best check looks only at timed
windows.

Draw on the frozen RTL
----------------------

The quad's "all" draw on the frozen RTL caught 24 of 30. Five survivors were
those above, and mutant 18 was new. It holds the pending bit at 0 in the
second event of a shared read-modify-write when that event falls on slot 11
of core 0 in a quad, whatever the event's kind, so a set that goes second in
a pair is lost. No run of the bench sent a set close enough behind another
event for its line to be paired with it on that slot.

The redecide run now sends, to the first core of each quad, bursts of one to
three clears of idle vLPIs followed by a set on the same line, with the set
on every slot across the four cores. The set must be offered within 40
cycles. Under mutant 18 the run fails at slot 11 after two clears:

.. code-block:: text

   BENCH FAIL at cycle 15226: set at slot 11 after 2 events for its line: core 12 has no offer of INTID 9003 after 40 cycles (standing 0 INTID 8971)

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Frozen RTL
     - With the paired sets
     - Bar
   * - quad
     - all
     - 24 of 30 (80%), FAIL
     - 25 of 30 (83.3%), FAIL
     - 85%

Two more phases went into the same run while we probed survivors 15 and 23.
Neither catches its mutant, and both pass on the unmutated RTL:

- Sets on the offer's line and on the next line reach the core 0 to 8
  cycles ahead of the acknowledge of the offer, on cores 0, 1, 4 and 5.
  After the end of interrupt the set on the offer's line must be offered.
- A stream of sets for the incoming vPE, one every other cycle, runs from
  the residency request until 40 cycles after the switch ends, on cores 0
  and 4. The pending image checked at the end of the run must hold every
  set.

Probes in a scratch copy of the RTL gave these counts for the redecide run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Condition probed
     - Count
   * - quad 15
     - an event's take that only the hazard term blocks, with the acknowledge waiting on the best's own line
     - 4 (one per line-race core, best on the row buffer) and 1 in workload, all taken by the mutant with the runs still passing
   * - quad 15
     - the same with the acknowledge on another line, where the mutant blocks
     - 0
   * - quad 23
     - a line-bus event waiting while the unblocked queue holds an event
     - 0, because ``LINE_DONE`` came 4 and 5 cycles after the last ``LINE_EVENT`` of the streamed switches, and each bus event started its read-modify-write within 2 cycles of arriving

In the first case the take is followed by the acknowledge's own rescan, which
decides the offer, so the pins showed nothing. The engine spaces line-bus
events at the core's rate, so a waiting bus event needs the modify unit held
for several cycles by a crossed acknowledge or a scan just before
``LINE_DONE``, which no run produced. Mutants 15 and 23 therefore stay
survivors, and the draw stays under its bar with 6, 15, 23, 26 and 28 left.

Queue checks at the quad's ports
--------------------------------

Survivor 26 turns off the pairing of two queued events for one line (the
term ``second_kind != CHAIN_FENCE`` of ``pair_start`` held at 0, in core 3 of
each quad). Every event then takes a read-modify-write of its own, which the
cluster's pins do not show at the specified rate. The specification's rule is
visible at the quad's ports, though: an event reaches its core's queue two
cycles after the quad's event port, and every event that leaves the queue
returns a credit on ``west_rsp_credits`` one cycle later, the second event of
a pair in the cycle after the first.

We first bound a checker to every ``vrd_quad`` in the cluster's bench. It
caught the mutant, but signoff's design check fails any bench that reaches
inside its dut (``bench/inside: tb/vrd_tb_quad_checks.sv:109 bind
vrd_quad``), so the checks now run on a bench of the quad alone,
``tb/quad/vrd_quad_tb.sv``, which ``signoff/vrd_quad.toml`` gives the quad's
sign-off as an extra bench (runs ``+quad_id=0`` and ``+quad_id=1``). It
drives the quad's event and line ports directly, with every core's mirror at
mask all from reset: bursts of events for one line, events for the four cores
in turn, spaced events, and a start fence behind an event for the line in the
fence's index field, answered with ``LINE_DONE`` after the clean. A run fails
when:

- two queued events for one line (the second there at least three cycles
  before the first one's credit) do not return their credits in consecutive
  cycles,
- a single event's read-modify-write is followed by a second credit in the
  next cycle,
- a credit comes with no event in the core's queue, or on the east quad's
  bits,
- the clean does not send one response for each of the 32 lines before its
  end, or sends a line or a tag mismatch with no outgoing vPE,
- an event behind the fence is taken before ``LINE_DONE``, or an offer is
  sent under the reset mirror.

The queue checks were seen to fail on scratch copies of the RTL with one
change each. The first four rows are the bound checker in the cluster's
bench, the rest the quad's own bench:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Result
   * - ``pair_start`` never set (mutant 26 in every core)
     - ``redecide``, ``switch_race``
     - ``quad 0 core 3: two queued events for line 7 did not share a read-modify-write``
   * - pairs formed across lines (index compare held at 1)
     - ``redecide``
     - ``quad 0 core 3: a credit in the cycle after the credit of a read-modify-write of one event``
   * - a credit for every line-bus event as well
     - ``switch_race``
     - ``quad 0 core 1: credit with no event in its queue``
   * - five router credits per core
     - ``redecide``, ``switch_race``
     - ``quad 0 core 0: more than 4 events sent to its queue without a credit``
   * - ``pair_start`` never set
     - quad bench, both runs
     - ``core 0: two queued events for line 0 did not share a read-modify-write``
   * - pairs formed across lines
     - quad bench, both runs
     - ``core 0: a credit in the cycle after the credit of a read-modify-write of one event``
   * - a fence may be the second of a pair
     - quad bench, both runs
     - ``core 0: a credit in the cycle after the credit of a read-modify-write of one event``
   * - the pair's owed credit dropped
     - quad bench, both runs
     - ``core 0: two queued events for line 0 did not share a read-modify-write``

The router's credit count is not in the quad's bench, which keeps its own
count, so the last of the bound checks has no counterpart there.

With the checks the quad's draw was repeated with ``signoff run
signoff/vrd_quad.toml --only mutants -j 2``, once with the bound checker (14
minutes) and once with the quad's own bench (15 minutes, 4f1cb14). The
bench's ``core_rate`` run now ends with the acknowledge worst case (run record
``ack-worst-case``), which fails on the frozen RTL, and the check needs every
run to pass with no mutant on. Both draws were therefore run on a scratch
copy of the commit with that one phase left out of ``core_rate``. With the
bound checker, mutant 26 failed ``reset_mesh`` first. With the quad's own
bench it fails that bench's first run:

.. code-block:: text

   BENCH FAIL at cycle 31: core 3: two queued events for line 3 did not share a read-modify-write

Both draws gave the figures below. signoff notes that the cluster's bench
alone catches 25 of 30 (83.3%), and that only the design's own bench counts
at a release, so the quad's draw passes its bar now but would not at a
release.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - With the queue checks
     - Bar
   * - quad
     - all
     - 25 of 30 (83.3%), FAIL
     - 26 of 30 (86.7%), pass
     - 85%
   * - quad
     - control
     - 16 of 20
     - 16 of 20
     - 70%

Survivors 6, 15, 23 and 28 are left, for the reasons in the table above.
Mutants 6 and 28 change no output of the quad for any legal sequence, since
a clean counts at most 32 mismatches and a stuck tag bit is written and
compared alike. Mutant 23 needs a line-bus event still waiting when the
queue is unblocked, which the engine's pacing of line-bus events never gave,
and mutant 15 only delays an event's offer until a rescan, which nothing
bounds. Neither shows at the quad's ports. The control draw's survivors (102,
106, 107, 109) are unchanged.
