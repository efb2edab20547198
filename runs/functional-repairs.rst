Functional repairs after the first sign-off
===========================================

Nine faults seen at the cluster's pins, each on a legal input, were mended
in the quad, the engine and the reset path, and one SDC exception was
narrowed. Each fault has a bench run that drives it, written from the
interface and the specification against the RTL as it stood (bb04dbf), and
the general checks that came with those runs now watch every run. We ran
the bench on both revisions before and after, on seven threads:

::

   make bench THREADS=7
   make bench REVISION=final THREADS=7

.. list-table:: Bench runs on the RTL before (bb04dbf) and after (e2fb9c4)
   :header-rows: 1
   :widths: 22 38 20 20

   * - Run
     - Fault
     - Before
     - After
   * - ``memory_order``
     - a merge reads a beat while the clean's write of it is outstanding
     - fails, both revisions
     - passes
   * - ``save_order``
     - the same against the SGI save write (final only)
     - fails
     - passes
   * - ``doorbell_once``
     - a second doorbell during a switch to residency, sent bit 1 while
       resident (final only)
     - fails
     - passes
   * - ``request_stream``
     - a core that sends a request every cycle stops the event port
       (final; the base has no SGI part and passes)
     - fails (final)
     - passes
   * - ``group_enable_scan``
     - a mask request that enables a group loses its scan
     - fails, both
     - passes
   * - ``no_vpe_offer``
     - a core with no vPE offers the old vPE's INTID after an acknowledge
     - fails, both
     - passes
   * - ``crossed_reoffer``
     - an acknowledge that crossed a withdraw and re-offer is taken for the
       re-offer
     - fails, both
     - passes
   * - ``crossed_ack_quad``
     - 10 and 11 cycles from acknowledge to offer with crossed acknowledges
       on three and four cores
     - fails, both
     - passes
   * - ``switch_behind_merge``
     - a switch behind a merge's read takes about twice the latency
     - fails, both (422 cycles at L = 200)
     - passes (69 base, 74 final beyond L)
   * - ``reset_entry``
     - CPU links and AXI handshakes still open after the fourth edge of
       a mesh reset
     - fails, both
     - passes

With the new checks, ``idle`` and ``reset_mesh`` failed on the old RTL in
both revisions (the reset fault) and ``switch_race`` in the final revision
(a second doorbell). After the repairs the bench passes 20 of 20 runs on the
base revision and 22 of 22 on the final one::

   bench: 0 of 20 runs failed
   bench: 0 of 22 runs failed

Causes and mends
----------------

Engine. The clean's bookkeeping set a beat's outstanding bit and cleared
answered bits in two assignments of one clocked block, so a write response
in the cycle of an absorb lost the new bit. Both now go in one assignment.
No other engine register is written per bit and as a whole in one cycle.
In the final revision an SGI merge of the vPE that a switch is loading
asked for a doorbell after the switch had cleared the sent bit; such a
merge now asks for none and a held doorbell of that vPE is dropped. A merge
of the vPE being loaded now writes nothing: the load applies its operations
and the vPE's next clean writes them, so the load no longer waits for a
write round trip.

Quad. An SGI event that a request held takes the next cycle, and the
requests other than acknowledges of vLPIs wait that cycle. The rescan of a
group-enabling mask request is no longer cleared by the disabling request's
``none_left`` in the same cycle. A core with no vPE drops every acknowledge.
The standing offer follows the messages that the core takes rather than the
offer register. An acknowledge of the standing offer no longer waits for a
crossed acknowledge's read-modify-write, and only acknowledges of the
standing offer or the held candidate start a scan.

Reset. A kept reset flop beside the quad's and the engine's own closes the
CPU links and the AXI handshakes in the first cycle of reset, and the ring
node's mesh ports take the top's reset directly, so every ready and valid of
the mesh domain is low after the fourth edge.

Constraints. The FIFO-word exceptions now run from the request FIFO's words
to ``mesh_clk`` and from the response FIFO's words to ``ring_clk`` only. On
a small netlist with the flat names, OpenSTA timed the same-clock scan hop
for hold at the fast corner only after the change (no path before, 20.6 ps
after).

Not done or not met
-------------------

- The acknowledge-to-offer bound is still missed, at 10 to 12 cycles, when
  three or more cores of a quad have an end of interrupt or a mask request,
  or a third crossed acknowledge, in the three cycles before an acknowledge
  of the standing offer. This was found with scratch sweeps of the quad's
  repair, and no bench run drives it.
- ``make bench-quad REVISION=final`` fails before and after: the quad's own
  bench does not take the SGI save response. The base passes.
- Timing of the repaired RTL is known only once the layout runs. The quad's
  synthesis without wires moved from 56,817 to 56,328 cells.
- The switch model's variant for a merge write of the vPE being loaded
  still describes the old behaviour until the model is brought up to date.
