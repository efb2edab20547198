The engine on the new clock distribution, routed and signed off once
====================================================================

The engine of the merged source (0735661, base revision) with the flow of
7fa33cb was taken from its tree stage (run record ``clock-groups``) to GDS
by ``make build/vrd_engine/6_final.gds`` on eight threads, and then through
``signoff run signoff/vrd_engine.toml --record`` (9 min).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route
     - 231 s
     - setup +10.5 ps, hold +4.2 ps
   * - detailed route, four bounded passes
     - 2,332 s
     - 19,913, 4,755, 3,803 and 200 violations (EOL keep-out 114, shorts
       31, metal spacing 24, EOL spacing 24, recheck 6, cut spacing 1)
   * - final, extracted
     - 180 s
     - setup +9.2 ps, hold -1.6 ps at the fast corner; tree 191.3 to
       261.9 ps at the slow corner, skew 70.6 ps

The first pass on the frozen RTL and the old clock distribution read
-7.9 ps and +0.4 ps extracted, a tree of 433.7 to 534.4 ps with skew
100.7 ps, and 131 router violations (run record ``engine-frozen``).

.. image:: base-route-engine.png

The router's last 200 violations (black) are spread over the logic, with no
band at the AXI edge.

Sign-off
--------

::

   SIGNOFF FAIL vrd_engine (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks, electrical; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``clocks`` passes its measurements: the clock-pin slew that failed on the
  first pass (85 ps against 60) is met, and it fails only because its
  pending row has nothing left to hold ("nothing fails under the pending
  row vrd_engine:clocks: remove the row"). The row is removed.
* ``slack``: setup is met at every corner and mode; hold misses by 1.6 ps
  at the fast corner on 7 of 12,491 endpoints
  (``u_queue.in_event[2]`` to ``u_queue.entries[2]``), since hold is not
  repaired after global route.
* gatesim, equiv, rtl, structure, crossings, power and ir did not run:
  Yosys refused the final netlist, ``Cannot add cell `\clock_ungated_gates'
  because a signal with the same name was already created``. The tree
  stage named the buffer that drives each group's net after the net. The
  same nets (``u_root_gate_u_icg_registers``, ``clock_ungated_registers``,
  ``clock_ungated_gates``) are the three that ``parasitics`` reads without
  parasitics at every corner.
* ``electrical``: 130 pins over the 320 ps slew limit at the slow corner,
  the worst the SE pins of one leaf gate and its copies (548 ps): the
  copies that the tree stage splits off hang on the scan-enable net that
  detailed placement had buffered for the one gate.
* routing, lvs (23 shorts) and drc (2 markers of M4.S.2 at 27.9, 42.0 um in
  the 36 windows drawn) are the router's leftovers.

Fix
---

Each cell that the tree stage creates to drive a net of its own is now
named after the net with ``_drv``. The tree stage also repairs design
rules with the scan enable's case analysis lifted, but on the engine's
rebuilt tree stage that repair found the same 9 slew violations as before
and added nothing for the scan enable: at placement estimates the net is
within the limit. In the final database the SE pin of ``_67820_`` sits on
``net3981``, 51 pins spread over 43 x 103 um behind one BUFx12
(``load_slew3983``), so the routed wire, not the estimate, gives the
548 ps; a repair with a slew margin, or the copies' SE moved to a buffer of
their own, is the next step and has not run. The engine is being rebuilt
from its tree stage with the naming fix; the result of that run is not in
this record.

Rebuilt with the naming fix (4e040f1)
-------------------------------------

The engine was rebuilt from its tree stage with the flow of 4e040f1 (same
RTL, eight threads). The tree stage, global route and the router's four
passes gave the same figures (19,913, 4,755, 3,803 and 200 violations);
the final stage read +9.8 ps setup and +1.6 ps hold at the fast corner.
``signoff run signoff/vrd_engine.toml --record`` (7 min 20 s)::

   SIGNOFF FAIL vrd_engine (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check in the "failed" list failed only on its pending row ("nothing
fails under the pending row ...: remove the row"): gatesim (24 of 25
items), equiv, rtl, structure, crossings, power (7.60 mW), ir, parasitics
and slack (setup +10.3 ps, hold +1.6 ps over 26,450 timed endpoints, both
modes and all corners) now pass their measurements, and their rows are
removed. The engine's open items are the router's leftovers (routing,
drc, lvs: 200 violations, 23 shorts, 2 markers of M4.S.2) and the
scan-enable slew above (electrical).
