The final revision placed in the base outlines
==============================================

The final revision (virtual SGIs) of the merged source of 0735661 was
built with ``make REVISION=final`` into ``build/final``, eight threads a
level, the flow of 036793f for placement and of 35f5cef from the engine's
global route on. Every setting, outline and pin place is the base's.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Setup / hold at detailed placement
     - Later stages
   * - engine
     - 48,859 cells, 62% (the base: 52%), SLVT 13.3%
     - positive
     - tree 214.0 to 266.4 ps, skew 52.4 ps, setup +0.9 ps, hold +9.6 ps;
       global route setup -34.2 ps, hold +10.0 ps; routed and signed off
       once (below)
   * - quad
     - 73,228 cells, 54% (the base: 50%), SLVT 13.0%
     - -226.1 ps / -9.7 ps (ideal clocks)
     - not run

``make compare-revisions`` on the two revisions' placed databases::

   compare vrd_quad_base.def and vrd_quad_final.def: 989 pins: equal
   compare vrd_engine_base.def and vrd_engine_final.def: 1226 pins: equal
   compare-revisions (3_dpl): 0 of 2 levels differ or could not be compared

The final quad's setup miss is inside each core's SGI logic: from the event
queue's ``read_pointer`` to ``g_sgi.best_prio_q`` there are about forty
cells: the queue head's SGI operation is decoded into the next state of the
16 SGIs (pending, active, enable, group), and ``vrd_quad_sgi_best`` picks
the best of 16 from that next state, all in one cycle. Placement and repair
cannot close 226 ps of logic depth, so the SGI path needs another register
stage or a best-priority update that compares only the changed SGI against
the held best; that is an RTL change of the final revision and has not been
made. The engine's 62% placed with no overflow and met timing at placement
estimates.

The final engine, routed
------------------------

``make REVISION=final build/final/vrd_engine/6_final.gds``: the router
finished clean (33,870, 8,675, 7,753, 375, 34, 3, 3, 0 violations); final
stage setup -86.0 ps, hold +6.6 ps, tree 204.0 to 263.1 ps (skew 59.1 ps),
52,577 cells. ``signoff run signoff/vrd_engine-final.toml --out
build/final/signoff/vrd_engine --record``::

   SIGNOFF FAIL vrd_engine-final (not signed off): 25 passed; failed: mutants, slack, clocks

.. image:: final-route-engine.png

Routing, drc, lvs, electrical, power (7.38 mW), IR, equiv, gatesim and the
SDC checks pass. The misses, now rows in ``signoff/pending``:

* slack: -86.0 ps on 82 of 14,503 endpoints, ``r_valid`` into
  ``u_switch.pending_beat[36]``: the AXI read valid, launched late behind
  the ungated registers' matching chain (263.1 ps against a mean of
  238.1 ps), fans out through BUFx2 to BUFx6f buffers and then three weak
  cells (OR3x1, OA211x2, AO21x1) of about 120 ps each on long wires. At
  62% the global route's estimate was -34.2 ps.
* clocks: 26 clock pins at 65.1 ps against 60 ps at the typical corner.
* mutants: 25 of 30 caught (83.3% against 85%) on the final RTL; survivors
  in ``vrd_engine_sgi_ops.sv`` (the save beat's raised bits), the
  switch's ``sgi_passed`` and the merger's ``fill``.

Not run: the final top (it needs the final partitions' views) and any
sign-off of the final quad.
