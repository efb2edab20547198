The final quad of b588dc5, to global route
==========================================

The final revision's quad was built from synthesis to global route on the
reworked acknowledge bound of b588dc5 (``make REVISION=final
build/final/vrd_quad/5_grt.odb``, eight threads a stage), beside the base
quad of the same RTL. Its tree keys are formed from the line summaries
without key registers, which made the base quad smaller, but the final
quad places at 52% and reaches 54% at global route in the base outline.
It was not routed in detail: the machine has no room for a second quad
router beside the base quad's, and no time was left for its route and
sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Final quad (ps)
     - Base quad, same RTL (ps)
     - Final quad of e2fb9c4 (ps)
   * - detailed placement, setup
     - +1.0
     - +0.2
     - +1.5
   * - tree, setup after repair
     - -19.8 (TNS -1.21 ns)
     - -6.7 (TNS -0.05 ns)
     - -14.4 (TNS -0.81 ns)
   * - global route, setup after repair
     - -44.6 (TNS -4.23 ns)
     - -29.4 (TNS -0.27 ns)
     - -38.1 (TNS -2.66 ns)
   * - global route, hold
     - +10.0
     - +10.0
     - +10.0
   * - register arrivals at SS
     - 212.8 to 351.1, skew 138.4
     - 209.6 to 289.0, skew 79.3
     - 204.2 to 304.7, skew 100.5
   * - cells
     - 73,047, SLVT 18.4%
     - 61,495, SLVT 21.1%
     - 74,588, SLVT 19.5%

The worst path at global route (``reports/5_grt_setup.rpt``) starts at
core 1's line SRAM, whose clock comes 351.1 ps late through three skew
buffers and its own gate, and runs from ``rd_out[14]`` through an AO22x2,
a BUFx6f, an AO221x1 (128 ps) and a chain of OR4, OR5, OA211 and AND4 cells
into core 3's ``staged_valid_q``, captured 20 ps after its clock root. The
late SRAM clock is what the skew buffers give the SRAM's inputs for hold.
The tree-key path that the rework added is the last endpoint of the
repair at 5_grt (``u_scan.group_key_q[7]``, -39.2 ps during repair).

.. image:: final-quad-grt.png
   :width: 450

Not done: detailed route, ECO and sign-off. The final quad's utilization
(54% at global route) was not set against a limit, since the
specification gives the final quad about 55%.
