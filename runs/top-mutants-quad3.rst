Mutants of the top in quad 3
============================

The top's mutant check on the bench of 2063569 failed its control bar with
11 of 20 caught (bar 14). Most survivors sat in quad 3, while the directed
runs of the second bench drove quad 1 only. The draw is made per instance, so
a directed run that covers one quad says nothing about the same line in
another. We extended three directed runs to quad 3 and added two trials to
``group_enable_scan``:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Must hold
   * - ``no_vpe_offer``
     - core 12 runs the trials beside cores 6 and 13
     - no offer on a core with no vPE after its acknowledge
   * - ``crossed_ack_quad``
     - every trial on quad 1, then on quad 3
     - next offer at most 9 cycles after the acknowledge
   * - ``group_enable_scan``
     - every trial on quad 1, then on quad 3
     - as before
   * - ``group_enable_scan``
     - each core holds both groups off for 40 cycles
     - nothing offered while both groups are off
   * - ``group_enable_scan``
     - each core sends a mask request that disables the group 8218 is not
       in, and a set of 8585 (priority 0, line 12) is accepted 0 to 8
       cycles ahead of it, so that its write races the request's scan
     - 8585 is offered

We first ran the new bench against the mutated netlist of the failed check,
outside the repository (``+signoff_mutant=N``). The new checks failed as
follows:

.. code-block:: text

   97   BENCH FAIL at cycle 60253: mask request that disables the other group at step 0, INTID 8585 set at step -5: core 15 has no offer of INTID 8585 after 60 cycles (standing 1 INTID 8218)
   99   BENCH FAIL at cycle 57234: offer later than 9 cycles after a mask request that changes the group enables, core 14: mask request at cycle 57224, offer of INTID 8585 valid 10 cycles later
   103  BENCH FAIL at cycle 59696: core 15: quiet since cycle 59664, offer of INTID 8218 stands but nothing is eligible (mask 31 groups 00 APR 0000)
   106  BENCH FAIL at cycle 3692: core 12 vPE -1: offer of INTID 8283: the core has no vPE

With 97 the pick of a scan never takes the raced line's best, so a vLPI
written during the scan is lost until something else starts a scan. With 99
every pick asks for another scan, which delays the offer that follows. With
103 every cycle is taken for an event's cycle, and the registered best of the
last staged row, found under the old group enables, is offered with both
groups off. With 106 an acknowledge on a core with no vPE is applied to the
old vPE's lines, and the scan behind it offers their next vLPI.

Results
-------

We then ran the check itself on 68cdf90 (``signoff run
signoff/vrd_cluster.toml --only mutants --out /tmp/tb-mutants/out``, 1486 s).
It draws the same mutants, and passes both bars:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all
     - 26 of 30
     - 27 of 30 (90%), 1 equivalent, 1 set aside
     - 85%
   * - control
     - 11 of 20, FAIL
     - 14 of 20 (70%)
     - 70%

97 and 103 fell to ``group_enable_scan`` and 106 to ``no_vpe_offer``, with the
messages above. Mutant 99 survived it. Its catch depends on where the core's
endless rescans stand when the mask request arrives, and the trials that ran
ahead of it in the first version were later cut (two more forms of the race
trial, with an acknowledge instead of the mask request and with a second set
on line 20). The control bar is met with no margin.

In the check, ``group_enable_scan`` took 20.0 s of wall time in its first
run and 13.9 s in its second, against 4.8 to 6.3 s before, and
``crossed_ack_quad`` and ``no_vpe_offer`` took 8.6 s and 6.8 s. ``make bench
THREADS=3`` passes 20 of 20 runs and ``make bench REVISION=final THREADS=3``
22 of 22.

What is left
------------

Mutant 96 voids a scan when the second write of the scan is on the staged
line, instead of on another one. A trial with two sets on lines 12 and 20
racing one scan did not catch it, because the first write's best is kept
aside and compared at the pick, so the offer comes out the same. Mutant 102
drops the crossed acknowledge's line from ``event_hazard``. It shows only
when an event's best is the crossed vLPI, still pending on a line not yet
written, and beats the held candidate. We found no such case, since the
crossed vLPI ranks below the offer that crossed it. Mutant 108 gives up a queued rescan while a scan
with no group enabled is still running. That scan is voided by the group
change and picks nothing, so the withdraw comes out the same, a few cycles
earlier.

Mutant 98 holds ``inflight_lane_q`` of quad 1's clean. The four lines of a
tag word are always loaded together for one vPE and cleared together, so any
lane gives the same tag. Mutant 93 toggles the ring node's ``seen_low``
instead of setting it, and the mesh side then comes up only when the ring
request was low for an odd number of mesh cycles. No mesh or ring reset of
the bench caught it, so the low time seems to come out odd at 1.111 ns
against the ring's 10 ns. Neither was probed further.

While the race trial was being written, events accepted after the mask
request were tried too. The event's vLPI is offered about 9 cycles after its
acceptance, and the scoreboard holds that offer to the mask request's 9
cycles, so the unmutated RTL failed at 10 cycles. A clear of the standing
offer 8 cycles before a mask request that enables both groups also left no
offer of 8218 within 10 cycles. The trial keeps its sets at or before the
request and lets each clear settle before the next mask request. Whether
the interface's 9 cycles should cover these cases was not settled.
