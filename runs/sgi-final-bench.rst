Bench of the final revision
===========================

The bench and its reference model now take the final revision's SGIs (be3e478
and aa2dedd). The model keeps 16 SGIs per vPE as items behind the vLPIs, with
an active bit of their own, and moves them with the vPE through the save
beat. The traffic of every run sends SGI events on the final revision, the
scoreboard fails a vLPI offer while an SGI that ranks ahead has been eligible
for 48 cycles, and each run ends by comparing every save beat in memory with
the model. The directed cases are listed under "Verification" in the
specification. We ran both revisions on two threads:

::

   make bench THREADS=2
   make bench THREADS=2 REVISION=final BENCH_DIR=build/bench-final

Base revision
-------------

The base revision passes 12 of 12 on aa2dedd, with the engine of 4dfbc9f
merged. Its logs are the same line for line as those of the bench and RTL
of 6e9c387, apart from Verilator's timing lines and the source line of
``$finish``, so none of its figures moved.

Final revision
--------------

Before the engine's SGI beat (6e9c387 with the bench of be3e478), 11 of the
12 runs failed. Every failure came from the missing engine part, which
dropped SGI events for vPEs that were not resident and neither saved nor
loaded the SGI beat:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure
   * - ``workload``
     - vPE 9's SGI 9, configured to priority 14 on core 9, came back on
       core 10 without its configuration
   * - ``reset_mesh``, ``switch_context``, ``switch_latency`` (both)
     - an SGI in a beat written by software not restored by the switch
   * - ``switch_race``
     - SGI 13 of the incoming vPE missing after the switch
   * - ``redecide``, ``reset_ring``, ``core_rate``
     - the save beat in memory at the end of the run; every directed case
       on cores 3 and 6 had passed
   * - ``backpressure``
     - ``RANGE_DROPS`` read 54 against 0, one for each of the 54 SGI events
       for vPEs away
   * - ``range``
     - ``RANGE_DROPS`` read 75 against 66, with SGI events for vPEs away
       in its traffic (not traced further)
   * - ``idle``
     - passed

After merging the engine of 4dfbc9f, ``reset_mesh`` still failed at its
end: SGI 7 of vPE 4 was pending in memory and clear in the model. The model
had zeroed the SGIs of a vPE whose entry an earlier mesh reset had cleared,
while the pending bits of such a vPE were kept. It now keeps both (aa2dedd),
and the final revision passes 12 of 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
     - Limit
   * - ``event_rate_pct`` (mixed phase)
     - 100
     - 100
     - at least 100
   * - ``sgi_event_rate_pct`` (resident phase with SGIs)
     -
     - 100
     - at least 100
   * - ``core_event_interval`` (workload, core_rate)
     - 4
     - 4
     - at most 4
   * - ``sgi_core_event_interval``
     -
     - 4
     - at most 4
   * - ``ack_to_offer_cycles``, largest over the runs
     - 9 (redecide)
     - 9 (redecide)
     - at most 9
   * - ``sgi_ack_to_offer_cycles`` (resident phase with SGIs)
     -
     - 7
     - at most 9
   * - ``sgi_event_to_offer_cycles``
     -
     - 6 on core 3, 7 on core 6
     - 6 and 7
   * - ``switch_cycles``, largest over the runs
     - 110 (redecide)
     - 115 (redecide)
     - 150, and 116 for the final revision
   * - switch in with an SGI merge write in flight
     -
     - 102 at zero latency, 80 at 100 cycles
     - 150

Checks seen to fail
-------------------

Each of these scratch copies of the final revision's RTL breaks one SGI rule
and was built with the bench of aa2dedd and the engine of 4dfbc9f, then run
on one run (``redecide`` or ``range``). None of them is committed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - quad: a vLPI passes when its priority equals the SGI best
     - fails PL14: ``core 3 has no offer of INTID 3 after 30 cycles
       (standing 1 INTID 8232)``
   * - quad: an active SGI counts as eligible
     - fails PL13: ``core 3 vPE 3: offer of INTID 10: active since its
       acknowledge at cycle 23685, with no end of interrupt naming it``
   * - quad: an SGI may be offered in the cycle of an SGI change
     - fails PL15: ``SGI 11 set and cleared in the next cycle: core 3
       offered INTID 11 at cycle 23827``
   * - quad: no decision is owed after an SGI change
     - fails the SGI event latency case: ``core 3 has no offer of INTID 7
       after 30 cycles``; with a scratch bench that runs the V1 case
       first, fails V1: ``vLPI 8492 after group 1 is enabled, SGI 2 set
       and cleared 0 cycles from the mask request: core 3 has no offer of
       INTID 8492 after 40 cycles``
   * - router: SGI events taken up to INTID 31
     - fails in ``range``: ``core 0 vPE 0: offer of INTID 2: not
       pending``, from an event of INTID 18 taken as SGI 2

The end-of-run beat check failed on the RTL before the engine's SGI beat, as
listed above.

Not run or not checked
----------------------

The acknowledge of an SGI is held only to the 9 cycles of any acknowledge,
not to the 4 cycles of the interface's table, because no case was found in
which the next offer after it passes the new running priority. A switch
right after a mesh reset with read responses still due (V9) has no case yet.
No traffic seed other than the default was run on the final revision, and
neither ``make bench-seeds`` nor signoff's bench, mutant and coverage checks
were run on it.
