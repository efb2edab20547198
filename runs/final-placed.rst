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
       global route setup -34.2 ps, hold +10.0 ps; routing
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

Not run: the final top (it needs the final partitions' views), any
sign-off of the final revision beyond its lock and design checks, and the
final engine's route to the end (started with this record).
