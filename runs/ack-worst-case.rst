Acknowledge to next offer, directed worst case
==============================================

The specification allows 9 cycles from an acknowledge of the standing offer to
the next offer at the pin. Traffic seeds 61 to 180 of the sweeps gave 10
cycles twice (``workload`` at seed 162 and ``switch_context`` at seed 105),
each time with other cores of the quad acknowledging within 3 cycles. We
wanted a run that drives this case on purpose instead of waiting for a seed
to find it.

The phase
---------

``core_rate`` now ends with a directed phase on quad 2 (cores 8 to 11, vPEs
20 to 23). Every core has a standing offer at priority 4 and a candidate at
priority 12 that stays pending throughout, and every acknowledge is followed
by an end of interrupt, so the candidate is the next offer. One core is the
target of a trial. The trials cover every combination of these:

.. list-table::
   :header-rows: 1

   * - Setting
     - Values
   * - target core
     - 8, 9, 10, 11
   * - crossed acknowledge ahead of the target's own
     - none, 1 or 2 cycles (the target's offer is cleared and replaced
       while ``cpu_off_ready`` is low, and the core acknowledges the old one)
   * - set of an idle vLPI for the target's vPE
     - none, 5 or 4 cycles ahead of the target's acknowledge, so that its
       write is in the summary stage when the acknowledge reaches the quad
   * - acknowledges of the other three cores
     - 0, 1 or 2 cycles after the target's

That is 108 trials, about 10,000 cycles, which takes ``core_rate`` from 0.5 s
to 2.1 s. The phase times each acknowledge from its transfer at the pin to the
first offer after it and fails when that is over 9 cycles. The scoreboard's
own check of the same bound fires in the same cycle, because the candidate
has been pending for longer than its 48 stable cycles.

Result on the frozen RTL
------------------------

``make bench THREADS=2`` stops ``core_rate`` at its first late trial
(target 8, no crossed acknowledge, set 5 cycles ahead, other cores 1 cycle
behind):

.. code-block:: text

   BENCH FAIL at cycle 4613: offer later than 9 cycles after an acknowledge,
   core 8: acknowledge at cycle 4603, offer of INTID 8835 valid 10 cycles
   later; requests of the link at 0 (acknowledge) 1 (end of interrupt); other
   cores of the quad within 3 cycles: core 9 acknowledge at 1 core 9 end of
   interrupt at 2 core 10 acknowledge at 1 core 10 end of interrupt at 2 core
   11 acknowledge at 1 core 11 end of interrupt at 2; 1 events for vPE 20 from
   8 cycles before

To see every trial, a scratch build raised both 9-cycle limits to 99 and
printed each trial. It is not committed. The worst next offer of each class
is below, and it was the same for all four targets. 48 of the 108 trials had
an offer later than 9 cycles, always the target's, and the other three cores
never took more than 9.

.. list-table:: Worst cycles from acknowledge to next offer (other cores 0, 1 and 2 cycles behind)
   :header-rows: 1

   * - Crossed acknowledge
     - Set
     - 0
     - 1
     - 2
   * - none
     - none
     - 9
     - 8
     - 8
   * - none
     - 5 cycles ahead
     - 9
     - 10
     - 8
   * - none
     - 4 cycles ahead
     - 9
     - 10
     - 11
   * - 1 cycle ahead
     - any of the three
     - 9
     - 10
     - 11
   * - 2 cycles ahead
     - any of the three
     - 9
     - 10
     - 8

Two paths give the late offers. An acknowledge behind a crossed acknowledge
is applied in the crossed write's summary stage, so a core alone has its
offer in cycle 8, and each core that takes the scan ahead of it adds a cycle.
The specification already derives 11 for three such cores. An acknowledge
also waits through the summary stage of an ordinary event, which moves its
scan request back by one or two cycles, and the three other cores, asking in
the same cycles, take the round-robin grant first. That is the case of
``switch_context`` at seed 105.

The fix belongs to the RTL and is not part of this record. The phase stays in
``core_rate`` and fails until then. Because the run stops at the phase, the
end-of-run checks of ``core_rate`` (memory image, registers) do not run on
the frozen RTL. They ran and passed in the scratch build with the limits
raised, as did the other eleven runs.
