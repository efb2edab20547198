The final quad's SGI best, placed
=================================

The final quad missed setup by 226.1 ps at detailed placement inside each
core's SGI logic (run record "The final revision placed in the base
outlines"). The SGI best was written from the next state of the 16 SGIs, so
one cycle held the queue head's read, its decode into the SGI flops' next
values, the eligibility of every SGI and the 16-way minimum, about forty
cells from the event queue's ``read_pointer`` to ``g_sgi.best_prio_q``.

We changed the final revision's quad core only, inside ``g_sgi``. The SGI
best now takes one of two updates ("SGIs of a core" in the specification):

* An SGI event from the queue head, or an end of interrupt naming an SGI,
  is ranked against the held best in its own cycle. Each SGI's rank against
  the held best is worked out from the flops in every cycle, and the queue
  head is ranked as if it were an SGI event, so the head's decode and the
  request's SGI number only select a result.
* A clear, configure or acknowledge of the held best, new group enables and
  the clear, load and line-bus events of a switch mark the register stale.
  The next cycle (the search cycle) writes it from the 16-way minimum, which
  starts at flops, one of them per SGI for its eligibility.

No SGI is offered while the register is stale, and the search cycle leaves
a decision owed, as a change does. A clear or configure of the SGI best is
therefore offered or withdrawn one cycle later than before, 7 and 8 cycles
after the event's transfer instead of 6 and 7. The specification and the
interface document give the new timing. Every other latency the bench
measures is unchanged.

Placement
---------

Each row is ``make REVISION=final FLOW_THREADS_quad=4 GPL_THREADS_quad=4
build/final/vrd_quad/3_dpl.odb`` on the RTL of its step, ideal clocks, slow
corner. The SGI columns are the worst path to any ``g_sgi`` flop, read with
``report_checks`` on the placed database and on the stitched one, which has
not been through detailed placement's repair. The flow repairs every
violation it can to just above zero, so the quad's own worst slack says
little once no path is far over. The three middle steps were not
committed.

.. list-table::
   :header-rows: 1

   * - Step
     - Synthesised
     - Placed
     - Quad setup
     - SGI setup, placed
     - SGI setup, stitched
   * - before (635f6b1, run record of the final revision placed)
     - 61,354 cells, 7,565 flops
     - 73,228 cells, 54%
     - -226.1 ps
     - -226.1 ps, ``read_pointer`` to ``best_prio_q``
     -
   * - changed SGI's next state against the held best (f88823b)
     - 66,649 cells
     - 71,075 cells, 53%
     - +1.8 ps
     - +10.9 ps, ``read_pointer`` to ``best_prio_q[2]``
     - not read
   * - configure's rank worked out ahead of the decode
     - 66,137 cells
     - 72,272 cells, 54%
     - +1.2 ps
     - +2.9 ps, ``read_pointer`` to ``best_prio_q[4]``
     - not read
   * - queue head ranked as if it were an SGI event
     - 65,554 cells
     - 69,407 cells, 53%
     - +1.9 ps
     - +27.9 ps, ``req_data[0]`` to ``best_number_q[2]``
     - +25.6 ps
   * - every SGI's rank from its flops
     - 64,916 cells
     - 70,938 cells, 54%
     - -0.4 ps (``apr_q[2]``)
     - +20.8 ps, ``group_enable[0]`` to ``best_number_q[1]``
     - -38.2 ps
   * - eligibility flops, the SGI best behind a gate of its own (ded5072)
     - 66,284 cells, 7,633 flops
     - 70,566 cells, 54%
     - +1.6 ps
     - +86.7 ps to the SGI best (``prio_flat_q[42]`` to ``best_prio_q[1]``), +92.7 ps from ``read_pointer``
     - +82.6 ps

On the committed RTL the path from ``read_pointer`` to ``best_prio_q`` has
+92.7 ps, and the search from the SGI flops has +86.7 ps. The quad's worst
path is a base one, ``staged_row_q[58]`` to ``g_key[0].key_q[14]`` at +1.6 ps,
and the worst in the SGI logic is the offer decision, ``req_data[7]`` to
``g_sgi.standing_sgi_q`` at +54.6 ps. Detailed placement's repair started
from -70.9 ps on 991 endpoints, none of them in ``g_sgi``::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -70.937 | -23457.3 | -17206.7 | 991 | g_core[2].u_core.staged_valid_q$_DFF_P_/D
    final | 2 | 117 | 57 | 0 | 14 | +0.0% | 0.427 | -20461.0 | 0.0 | 0 | g_core[0].u_core.g_key[0].key_q[14]$_DFF_P_/D
   worst slack max 1.6
   tns max 0.0
   worst slack min -9.7
   Design area 15542 um^2 54% utilization.

The middle rows show why one compare is not enough by itself. Ranking the
changed SGI's next state left the queue head's decode, a 16-way selection
and a 9-bit compare in series (+10.9 ps). Ranking the head from its entry
moved the miss to the end of interrupt's path and then to the search, whose
eligibility gates sat behind the group enables' fanout (+20.8 ps). The
eligibility flops and the SGI best's own clock gate, which removes the hold
multiplexer behind the late update, gave the last 60 ps. The spread of the
quad's own worst slack before repair (-56.5 to -119.6 ps over these runs, all
in base paths) shows how much the placement moves between netlists.

The final quad grows by 4,930 cells and 68 flops over 635f6b1 (16
eligibility flops and the search flag a core).

Bench and base revision
-----------------------

``make bench THREADS=3`` passes 12 of 12 on the base revision and
``make REVISION=final THREADS=3 bench`` 12 of 12 on the final one, on every
step above. ``make REVISION=final bench-seeds`` passes its 2 cases and 80
of 80 runs (traffic seeds 1 to 20 of ``workload``, ``switch_context``,
``switch_race`` and ``redecide``) on the committed RTL. The final bench's
figures are those of the run record of the final revision's bench:
``sgi_event_to_offer_cycles`` 7 (6 on core 3, 7 on core 6),
``sgi_ack_to_offer_cycles`` 7, ``ack_to_offer_cycles`` at most 9
(``redecide``) and ``switch_cycles`` at most 115.

The first version failed ``redecide``::

   BENCH FAIL at cycle 23302: vLPI 8232 after the end of interrupt naming SGI 3:
   core 3 has no offer of INTID 8232 3 cycles after its request (standing 0 INTID 3)

The acknowledge of SGI 3 asked for a search but owed no decision, so the
core's ``busy`` fell and the quad's root gate stopped its clock with the
search still due. The search ran only when the end of interrupt woke the
core, and the end of interrupt waited a cycle behind it. The search cycle now
owes a decision, which keeps the core busy.

The base revision's quad netlist (``make build/vrd_quad/1_synth.v``) is byte
for byte the one synthesised before the change, and that check was repeated on the committed RTL.

Not checked
-----------

The pipeline model has no search cycle ("Pipeline model" in "Protocol
models"). The bench has no directed case for the offer timing of a clear
or configure of the SGI best, whose 7 and 8 cycles are derived, and none
for a request in the search cycle. The final quad was not taken past
detailed placement. Signoff's mutants and coverage were not run on the final quad.
