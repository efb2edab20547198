Mutants of the final engine
===========================

The final revision's engine was routed and signed off once in run record
``final-placed`` with its mutant check open: 25 of 30 caught against the 85%
bar. We synthesised the engine of 635f6b1 again (``make REVISION=final
build/final/vrd_engine/1_synth.v``) and repeated the check alone::

   signoff run signoff/vrd_engine-final.toml --only mutants -j 3 \
     --out build/final/signoff-mutants/vrd_engine

Its survivors were the ones that record names, five of the "all" draw and
four of the control draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - What it does
   * - 9
     - all
     - bit 0 of ``ctl_axi_error`` inverted in the AXI unit's ``busy``
     - with one error counted in the last cycle of the engine's work, the
       root clock gate closes on the count and the top adds it every cycle
   * - 14
     - all
     - ``fill`` of the second write buffer held at 1 for its operation
       positions
     - the buffer takes the positions of the next read beat's entry, which
       reach the load through the write's tracker
   * - 24
     - all
     - in the first write buffer, SGI 0's pending bit inverted in the
       "before" term of ``raised``
     - a set of the enabled SGI 0 rings no doorbell, and a set of SGI 0 that
       is pending and enabled already rings one
   * - 27
     - all
     - ``sgi_passed`` held at 1 in ``sgi_fill``
     - the load copies the merger's SGI beat into the SGI store before the
       clean's save messages have passed it, and they overwrite the copy
   * - 30
     - all
     - ``old_valid`` held at 1 in ``end_take && !old_valid``
     - a switch from no vPE never sets ``sgi_passed``, so the load waits for
       the merger's write response and reads the beat from memory
   * - 90
     - control
     - in the second write buffer, SGI 3's pending bit after the merge held
       at 1 in ``raised``
     - any SGI merge of a vPE whose SGI 3 is enabled and clear rings
   * - 94
     - control
     - ``!table_wait`` held at 1 in the switch's ``table_req_valid``
     - left, see below
   * - 107
     - control
     - ``axi_arvalid | axi_awvalid`` left out of the AXI unit's ``busy``
     - left, see below
   * - 109
     - control
     - a second configure of SGI 7 in the last operation slot of the second
       merger entry also marks the slot's pending change
     - the merge clears the SGI's pending bit in memory

Every survivor but 94 and 107 breaks a rule that the pins show: the count of
responses other than OKAY in ``AXI_ERRORS`` (interface, "Memory"), and the
save, restore and merge of SGI beats (specification, "Save and restore" and
"SGIs of a vPE that is not resident"). Each got a directed phase. The signoff draw
unrolls loops, so a mutant often sits in one buffer, entry or slot only.
Each phase therefore runs once for each of the merger's two write buffers,
or fills the slots ahead of the one it needs.

New phases
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Phase
     - Must hold
     - Mutants
   * - ``backpressure``
     - one merge of vPE 5 with SLVERR on its read and DECERR on its write,
       nothing else in flight, at the end of the error phase
     - ``AXI_ERRORS`` equals the model's count 100 cycles later
     - 9
   * - ``switch_context``
     - two set-pendings in beats 0 and 1 of vPEs 12 and 13 away, whose reads
       memory holds until due and then returns in consecutive cycles, and a
       switch of core 2 to the vPE while memory holds both write responses,
       with one merge of vPE 14 between the two vPEs
     - the model's best offer; INTID 8244 (enabled, priority 0) sits in beat
       0 where 8500 sits in beat 1 and must not become pending
     - 14
   * - ``switch_context``, final
     - sets of the enabled SGI 0 of vPEs 24 and 25, then sets of the pending
       and enabled SGI 0 of vPEs 26 and 27, whose SGI 3 is enabled and clear,
       all never resident
     - a doorbell for 24 and 25, none for 26 and 27, and the save beats
     - 24, 90
   * - ``switch_context``, final
     - clears of SGIs 1, 2 and 4 and two configures of the pending SGI 7 of
       vPE 30, behind a set-pending of the same vPE, with reads held
     - SGI 7 stays pending in the save beat
     - 109
   * - ``switch_context``, final
     - core 2 switched from no vPE to vPE 28, then to vPE 29, while memory
       holds every write response and every read, each after a set of one of
       the incoming vPE's SGIs whose merger write is in flight
     - no read of the incoming SGI beat during the switch, the model's best
       offer after it, and vPE 28's save beat
     - 27, 30

The memory model now counts reads of each vPE's SGI beat
(``sgi_beats_read``). Every new check was seen to fail in the mutant run
itself, on the bench of 462a38b:

.. code-block:: text

   9    BENCH FAIL at cycle 10220: register AXI_ERRORS after a lone merge with R and B errors (04) reads 0000015a, expected 0000003c (bits ffffffff)
   14   BENCH FAIL at cycle 7650: core 2 vPE 12: offer of INTID 8244: not pending
   24   BENCH FAIL at cycle 14437: set of the enabled SGI 0 of vPE 24 away: no doorbell for vPE 24 within 328 cycles
   27   BENCH FAIL at cycle 16877: core 2 vPE 28: quiet since cycle 16845, standing offer INTID 9215 priority 28, the best eligible is INTID 9 priority 2
   30   BENCH FAIL at cycle 16841: the load of vPE 28 read its SGI beat while the merger's write of that beat was in flight
   90   BENCH FAIL at cycle 15324: doorbell for vPE 27 without a set-pending or a candidate since its last doorbell or residency
   109  BENCH FAIL at cycle 15902: two configures of SGI 7 merged in one slot: SGI 7 of vPE 30 in its save beat is byte 5b active 0, expected byte 5f active 0

Before that we ran the bench against the run's mutated netlist outside the
repository (``+signoff_mutant=N``). The first versions of two phases passed
under their mutants. The tracker phase let the reads go before they were due,
so the two beats came back five cycles apart, and the two configures took
slot 0 while mutant 109 sits in slot 3. Both were changed as in the table
above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Engine
     - Draw
     - Before
     - With the new phases
     - Bar
   * - final
     - all
     - 25 of 30 (83.3%), FAIL
     - 30 of 30 (100%), pass
     - 85%
   * - final
     - control
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 70%
   * - base
     - all
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 85%
   * - base
     - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%

The base engine's draw was repeated on the same commit with the bench of
635f6b1 and of 462a38b (``signoff run signoff/vrd_engine.toml --only mutants
-j 3``, base netlist from ``make build/vrd_engine/1_synth.v``). Its one
survivor of the "all" draw, 8, is the final's 9 and is now caught by the
same phase. Its control survivors 92 and 104 are the final's 94 and 107, and
107 (``need_new`` inverted in the take of a table request) stays. A scratch
run of ``range`` on its mutated netlist, with the burst of sets across a
switch start moved over 12 offsets after the residency request instead of 3,
did not catch it.

``make bench THREADS=3`` and ``make REVISION=final bench THREADS=3`` pass
all twelve runs. The final runs take 25.8 s of CPU time together, and the
new phases lengthen ``switch_context`` from 16 to 22 us of simulated time. The row ``vrd_engine-final:mutants`` is gone
from ``signoff/pending``, and the final engine's check now passes::

   PASS  mutants      2 of 2 items passed, 285 s
           note: survivor 94 (control): rtl/engine/vrd_engine_switch.sv:246: '!table_wait' stuck at 1 in 'active && !table_wait', in the logic of u_switch.table_req_valid
           note: survivor 107 (control): rtl/engine/vrd_engine_axi.sv:258: 'axi_arvalid | axi_awvalid' stuck at 0 in 'axi_arvalid | axi_awvalid | axi_wvalid', in the logic of u_axi.busy

What is left
------------

Mutants 94 and 107 are the base engine's 93 and 103 of run record
``mutants-survivors`` and were not probed again. With 94 the old vPE's table
lookup is granted in the cycle that the new entry's response frees the
port, one cycle early, and nothing at the pins depends on that cycle. With
107 the AXI unit no longer keeps the root clock on for its address valids,
but every address valid belongs to a merge entry, a write tracker or a
switch, each of which keeps the engine busy until its response, so the clock
never closes under a valid. Neither has a check that could tell.

Weak points: the tracker phase relies on the memory model returning two due
reads in consecutive cycles, and the SGI doorbell cases on the two write
buffers taking turns, which is why each runs twice. The lone error is the
engine's last work only because nothing else is queued in ``backpressure``
at that point.
