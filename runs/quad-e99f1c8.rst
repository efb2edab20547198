The quad of e99f1c8 and a top on its global-route views
=======================================================

Both quads of e99f1c8 (the held-event mend) were built from synthesis with
``make quad`` and ``make REVISION=final build/final/vrd_quad/5_grt.odb``,
eight threads a stage, and a base top was taken to global route on the
quad's and the engine's global-route views (``make VIEWS=grt
build/vrd_cluster/5_grt.odb``). The base quad went on through detailed
route and the ECO stage. All three were stopped there, unsigned, because
the quad's RTL changed again (the acknowledge bound's group-change hold of
8ca66a6 and the repeated acknowledge of 2f6d2ea), and both quads were
started again from synthesis on that RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base quad (ps)
     - Final quad (ps)
   * - detailed placement, setup
     - -0.4
     -
   * - tree, setup after repair
     - -18.3 (TNS -0.56 ns)
     - -14.0 (TNS -0.30 ns)
   * - global route, setup after repair
     - -28.6 (TNS -2.15 ns)
     - -23.3 (TNS -0.38 ns)
   * - global route, hold
     - +10.0
     - +10.0
   * - register arrivals at SS, global route
     - 209.1 to 319.2, skew 110.1
     - 212.5 to 295.6, skew 83.1
   * - cells at global route
     - 63,784, SLVT 18.5%
     - 70,547, SLVT 21.2% (53% at the tree stage)
   * - detailed route
     - 0 violations in 43 minutes, peak 25.1 GB
     -
   * - ECO stage (swap mode), extracted
     - -52.2 to +3.2, hold +0.5, 1,313 cells in 10 passes
     -

The final quad came out much better than the final quad of b588dc5
(-44.6 ps, TNS -4.23 ns, skew 138.4 ps at global route, run record
``final-quad-grt``). Its SRAM skew buffers went mostly unused this time
(one, on core 1's line SRAM, against three), and no line SRAM's launch
reached the worst path. In the base quad's ECO stage the clock pins over
55 ps at the slow corner were 255, worst 72.7 ps, against 291 and
90.1 ps on b588dc5.

The top on global-route views read -0.1 ps of setup after its tree stage
and -4.6 ps (TNS -22.9 ps) after global route, hold +10.0 ps, with
13,968 cells. Its mesh_clk sinks spread from 310.9 to 640.1 ps at the slow
corner, about as on the routed top of 9e45c3f (289.7 to 606.6 ps). Which
registers are the early ones was not looked into in this run.

Not done: the base quad's final stage and sign-off, the final quad's
route, and the top's route, for the reason above.
