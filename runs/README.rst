Runs
====

Every level is built by ``make quad``, ``make engine`` and ``make cluster``,
from synthesis to GDS, at the slow corner for setup and the fast corner for
hold. ``make`` builds all three, and ``make -j2 quad engine THREADS=4`` the
partitions side by side. Timing has the scan flops and clock gates in place,
5% OCV (10% on the SRAMs) and the specification's 30 ps of setup uncertainty,
in the functional mode (``scan_en`` held at 0). Up to detailed placement the
clocks are ideal. From the clock tree on they are propagated, the parasitics
are estimated from placement or global route, and after the final stage they
are extracted. The overflow column is the global placer's up to detailed
placement and the global router's after it. DRC is the detailed router's own
count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - RTL
   * - `synth-first <synth-first.rst>`_
     - ``vrd_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 32,479 cells, 10,290 um2
     - 4a6d4e4 (work tree)
   * - `synth-first <synth-first.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 27,587 cells, 5,628 um2
     - 4a6d4e4 (work tree)
   * - `synth-first <synth-first.rst>`_
     - ``vrd_cluster``
     - synthesis
     -
     -
     -
     -
     -
     - 10,034 cells, 1,357 um2
     - 4a6d4e4 (work tree)
   * - `placed-first <placed-first.rst>`_
     - ``vrd_engine``
     - detailed placement
     - +7.6
     - 0.0
     - -10.1
     -
     -
     - 56.4% placed, 52.8% as synthesised
     - 4a6d4e4 (work tree)
   * - `placed-first <placed-first.rst>`_
     - ``vrd_engine``
     - detailed placement, later RTL
     - +30.7
     - 0.0
     - -9.9
     -
     -
     - 27,819 cells, 57.6% placed, 54.3% as synthesised
     - 4a6d4e4 (work tree)
   * - `placed-first <placed-first.rst>`_
     - ``vrd_quad``
     - global placement
     - -1,091
     - -2,764
     -
     - 0.19
     -
     - 57% as synthesised
     - 4a6d4e4 (work tree)
   * - `placed-first <placed-first.rst>`_
     - ``vrd_quad``
     - detailed placement, later RTL, no setup repair
     - -247
     - -0.330
     - -9.9
     -
     -
     - 48,720 cells, 64.6% placed, 58.0% as synthesised (target 50%)
     - 4a6d4e4 (work tree)
   * - `placed-second <placed-second.rst>`_
     - ``vrd_quad``
     - global placement
     - -86.3
     - -20.2
     -
     - 0.194
     -
     - 45,113 cells, 49.9% in 216.0 x 112.32 um
     - e1947b1
   * - `placed-second <placed-second.rst>`_
     - ``vrd_quad``
     - detailed placement, setup repair
     - -1.4
     - -0.006
     - -9.9
     -
     -
     - 48,877 cells, 54.2% placed
     - e1947b1
   * - `placed-second <placed-second.rst>`_
     - ``vrd_engine``
     - detailed placement
     - +15.7
     - 0.0
     - -10.2
     -
     -
     - 29,474 cells, 60.3% placed, 57.2% as synthesised (target 52%)
     - 098b538 (work tree)
   * - `cluster-first <cluster-first.rst>`_
     - ``vrd_cluster``
     - global placement
     - -12.2
     - -0.012
     -
     - 0.195
     -
     - 559.248 x 246.912 um
     - 098b538 (work tree)
   * - `cluster-first <cluster-first.rst>`_
     - ``vrd_cluster``
     - detailed placement
     - +21.4
     - 0.0
     - +7.9
     -
     -
     - 12,448 cells, 2,059 port buffers
     - 098b538 (work tree)
   * - `placed-lines32 <placed-lines32.rst>`_
     - ``vrd_quad``
     - global placement
     - -93.8
     - -7.24
     -
     - 0.194
     -
     - 40,520 cells, 49.9% in 203.472 x 112.32 um
     - 25c6426
   * - `placed-lines32 <placed-lines32.rst>`_
     - ``vrd_quad``
     - detailed placement, setup repair
     - +0.2
     - 0.0
     - -9.7
     -
     -
     - 41,760 cells, 53.2% placed
     - 25c6426
   * - `placed-lines32 <placed-lines32.rst>`_
     - ``vrd_engine``
     - detailed placement
     - +21.3
     - 0.0
     - -9.9
     -
     -
     - 27,839 cells, 59% placed, 55.5% as synthesised (target 52%)
     - 25c6426 (work tree)
   * - `placed-lines32 <placed-lines32.rst>`_
     - ``vrd_cluster``
     - global placement
     - -21.7
     - -0.030
     -
     - 0.192
     -
     - 534.192 x 246.912 um
     - 25c6426 (work tree)
   * - `placed-lines32 <placed-lines32.rst>`_
     - ``vrd_cluster``
     - detailed placement
     - +15.2
     - 0.0
     - +7.9
     -
     -
     - 12,494 cells, 2,059 port buffers
     - 25c6426 (work tree)

   * - `placed-pick <placed-pick.rst>`_
     - ``vrd_quad``
     - detailed placement
     - -0.1
     - -0.0001
     - -9.8
     -
     -
     - 44,081 cells (19.5% SLVT), 54% placed
     - 32f1a2a

   * - `placed-ff856de <placed-ff856de.rst>`_
     - ``vrd_engine``
     - detailed placement
     - +20.2
     - 0.0
     - -9.9
     -
     -
     - 31,456 cells, 55.9% as synthesised in 99.36 um (target 52%)
     - ff856de

   * - `placed-ff856de <placed-ff856de.rst>`_
     - ``vrd_cluster``
     - detailed placement
     - +7.6
     - 0.0
     - +7.8
     -
     -
     - 12,476 cells, 540.672 x 246.912 um
     - ff856de

   * - `placed-ff856de <placed-ff856de.rst>`_
     - ``vrd_engine``
     - detailed placement, 107.136 um wide
     - +113.7
     - 0.0
     - -10.0
     -
     -
     - 31,313 cells, 51.9% as synthesised
     - ff856de

   * - `placed-ff856de <placed-ff856de.rst>`_
     - ``vrd_cluster``
     - detailed placement
     - +4.9
     - 0.0
     - +8.1
     -
     -
     - 12,616 cells, 548.448 x 246.912 um
     - ff856de

   * - `cts-first <cts-first.rst>`_
     - ``vrd_quad``
     - clock tree, propagated clocks
     - -17.3
     - -0.069
     - +6.0
     -
     -
     - 50,939 cells (16.9% SLVT)
     - 1a312ca

   * - `cts-first <cts-first.rst>`_
     - ``vrd_engine``
     - clock tree, propagated clocks
     - -44.1
     - -0.494
     - -4.2
     -
     -
     - 40,462 cells (11.9% SLVT)
     - 1a312ca

   * - `cts-first <cts-first.rst>`_
     - ``vrd_engine``
     - global route (first tree, no hold mending)
     -
     -
     -
     - 2 (stopped)
     -
     -
     - 1a312ca

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_engine``
     - clock tree, propagated clocks
     - -18.4
     - -0.079
     - +8.7
     -
     -
     - 43,311 cells (13.6% SLVT)
     - c47aab0

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_engine``
     - global route, 20% adjustment
     -
     -
     -
     - 128 (stopped)
     -
     -
     - c47aab0

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_engine``
     - global route, 10% adjustment
     - +0.3
     - 0.0
     - +9.3
     - 0
     -
     - 43,391 cells, 61%
     - c47aab0

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_quad``
     - detailed placement
     - 0.0
     - 0.0
     - -9.7
     -
     -
     - 57,917 cells (18.2% SLVT), 54% of 203.904 x 129.6 um
     - ff786a9 (c47aab0 keeps it)

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_quad``
     - clock tree, setup repair stopped
     - -27.8
     -
     -
     -
     -
     -
     - ff786a9

   * - `partitions-c47aab0 <partitions-c47aab0.rst>`_
     - ``vrd_cluster``
     - detailed placement on placed views
     - +8.9
     - 0.0
     - +8.1
     -
     -
     - 12,391 cells, 557.088 x 281.472 um
     - c47aab0

   * - `route-engine-c47aab0 <route-engine-c47aab0.rst>`_
     - ``vrd_engine``
     - detailed route, stopped after the first pass
     -
     -
     -
     -
     - 36,752 (first pass)
     - 43,391 cells
     - c47aab0

   * - `outline-placed <outline-placed.rst>`_
     - ``vrd_quad``
     - detailed placement, 220.32 x 129.6 um
     - -6.3
     - 0.0
     - -9.8
     -
     -
     - 57,562 cells (18.2% SLVT), 49.5%
     - c47aab0 (flow 02ff377)

   * - `outline-placed <outline-placed.rst>`_
     - ``vrd_engine``
     - detailed placement, 114.912 x 123.12 um
     - +26.2
     - 0.0
     - -9.9
     -
     -
     - 34,067 cells (17.3% SLVT), 51.6%
     - c47aab0 (flow 02ff377)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - clock tree, delay cells for hold
     - -22.4
     -
     - -2.1
     -
     -
     - 39,570 cells, 4,244 hold cells
     - c47aab0 (flow 02ff377)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - global route, 10% after 20% overflowed
     - -15.3
     - -0.065
     - +2.6
     - 0 (10 at 20%)
     -
     - 39,872 cells
     - c47aab0 (flow 02ff377)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_quad``
     - clock tree, setup repair bounded
     - -27.9
     -
     - -6.5
     -
     -
     - 63,667 cells, 3,976 hold cells
     - c47aab0 (flow 5aa10c2)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_quad``
     - global route, 20%
     - -50.9
     - -11.5
     - -18.2
     - 0
     -
     - 64,033 cells
     - c47aab0 (flow 4a82b6c)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - detailed placement at density 0.49
     - +20.4
     - 0.0
     - -10.4
     -
     -
     - 34,167 cells
     - c47aab0 (flow b12b08f)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - global route at density 0.49, 20%
     - -15.4
     - -0.045
     - -12.3
     - 0
     -
     - 40,059 cells
     - c47aab0 (flow b12b08f)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - detailed route at density 0.49, first pass
     -
     -
     -
     -
     - 21,965 (first pass)
     - 40,059 cells
     - c47aab0 (flow 94c5f6f)

   * - `cluster-grt-views <cluster-grt-views.rst>`_
     - ``vrd_cluster``
     - clock tree on globally routed partition views
     - -13.4
     -
     - -56.8
     -
     -
     - 14,443 cells, top flops at 355 to 1,000 ps
     - c47aab0 (flow b12b08f)

   * - `cluster-grt-views <cluster-grt-views.rst>`_
     - ``vrd_cluster``
     - global route, 20%
     -
     -
     -
     - 6,590 (west strip)
     -
     -
     - c47aab0 (flow b12b08f)

   * - `partitions-02ff377 <partitions-02ff377.rst>`_
     - ``vrd_engine``
     - detailed route, eight threads
     -
     -
     -
     -
     - 27,318, 7,756, 7,139 after three passes; not converging
     - 39,872 cells
     - c47aab0 (flow 02ff377)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_engine``
     - global route trials, per-layer adjustments (M2 0.6, M3 0.4, 0.1 above)
     -
     -
     -
     - 6 (AXI edge)
     -
     - M2 demand 88,060 against 166,041 at 0.2
     - c47aab0 (flow b12b08f)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_cluster``
     - clock tree and global route on globally routed views, west strip 10.368 um
     - -33.8
     - -0.07
     - -115.9
     - 0 at 20%
     -
     - 15,311 cells after the tree; hold repair stopped after global route
     - c47aab0 (flow 3fc92ff)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_engine``
     - detailed route, four passes, eight threads
     -
     -
     -
     -
     - 21,965, 4,735, 4,253, 689
     - 40,059 cells
     - c47aab0 (flow 7f1aa1b)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_engine``
     - final, extracted
     - -13.9
     - -0.16
     - -19.0
     -
     - 689 (router's count)
     - 57% (route stage's design area)
     - c47aab0 (flow 7f1aa1b)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_quad``
     - detailed route, four passes, seven threads
     -
     -
     -
     -
     - 25,007, 4,969, 3,977, 274
     - 64,033 cells
     - c47aab0 (flow 7f1aa1b, global route 4a82b6c)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_quad``
     - final, extracted
     - -113.7
     - -60.8
     - -0.2
     -
     - 274 (router's count)
     -
     - c47aab0 (flow 7f1aa1b, global route 4a82b6c)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_engine``
     - placement, pins spread, ``scan_en`` buffered
     - +25.6
     - 0.0
     - -10.4
     -
     -
     - 34,552 cells, 52.4%
     - c47aab0 (flow ee90855)

   * - `route-first-pass <route-first-pass.rst>`_
     - ``vrd_engine``
     - global route, 20%
     - -21.5
     - -0.07
     - +8.9
     - 0
     -
     - 40,193 cells
     - c47aab0 (flow ee90855)
   * - `quad-signoff-first <quad-signoff-first.rst>`_
     - ``vrd_quad``
     - sign-off, routed (global route of 4a82b6c)
     - -110.8
     - -52.6
     - -0.35
     -
     - 274 (router)
     - FAIL: 17 passed, 10 failed
     - c47aab0 (signoff e72e69f)
   * - `mutants-survivors <mutants-survivors.rst>`_
     - ``vrd_quad``, ``vrd_engine``
     - mutants
     -
     -
     -
     -
     -
     - quad 25 of 30 (bar 85%), engine 30 of 30
     - c47aab0 (bench of this record)
   * - `route-engine-spread <route-engine-spread.rst>`_
     - ``vrd_engine``
     - routed, extracted (4 passes)
     - -7.4
     - -0.01
     - +6.8
     -
     - 144 (router)
     - 40,193 cells; sign-off FAIL, 20 passed
     - c47aab0 (flow ee90855)
   * - `route-engine-spread <route-engine-spread.rst>`_
     - ``vrd_cluster``
     - tree on globally routed views
     - -219.0
     - -22.6
     - -67.5
     - 3,074 at no iterations
     -
     - 16,183 cells, global route stalled
     - c47aab0 (flow 00566b6)
   * - `route-engine-spread <route-engine-spread.rst>`_
     - ``vrd_cluster``
     - global route, 20%, timing-driven mode off
     - -767.7
     - -4.98
     - -104.4
     - 0
     -
     - 17,489 cells
     - c47aab0 (flow 4554749)
   * - `engine-port-buffers <engine-port-buffers.rst>`_
     - ``vrd_engine``
     - tree
     - -15.4
     -
     - +9.1
     -
     -
     - 40,325 cells
     - 35e4bdc (flow d9be8ba)
   * - `engine-port-buffers <engine-port-buffers.rst>`_
     - ``vrd_engine``
     - global route, 20%
     - +0.5
     - 0.0
     - +8.0
     - 0
     -
     - 40,447 cells
     - 35e4bdc (flow d9be8ba)
   * - `engine-port-buffers <engine-port-buffers.rst>`_
     - ``vrd_engine``
     - detailed route, four passes
     -
     -
     -
     -
     - 195
     -
     - 35e4bdc (flow d9be8ba)
   * - `engine-port-buffers <engine-port-buffers.rst>`_
     - ``vrd_engine``
     - final, extracted
     - -4.1
     - -0.016
     - +5.2
     -
     - 195
     - 40,447 cells
     - 35e4bdc (flow d9be8ba)
   * - `engine-frozen <engine-frozen.rst>`_
     - ``vrd_engine``
     - detailed placement
     - +30.7
     -
     - -9.8
     -
     -
     - 51.1% utilization
     - c4016db (flow 1aeacbd)
   * - `engine-frozen <engine-frozen.rst>`_
     - ``vrd_engine``
     - tree
     - -16.3
     -
     - +9.6
     -
     -
     - 40,349 cells
     - c4016db (flow 1aeacbd)
   * - `engine-frozen <engine-frozen.rst>`_
     - ``vrd_engine``
     - global route, 20%
     - -8.3
     - -0.010
     - +6.9
     - 0
     -
     - 40,519 cells
     - c4016db (flow 1aeacbd)
   * - `engine-frozen <engine-frozen.rst>`_
     - ``vrd_engine``
     - final, extracted
     - -7.9
     - -0.010
     - +0.4
     -
     - 131
     - 40,519 cells
     - c4016db (flow 1aeacbd)
   * - `quad-frozen-grt <quad-frozen-grt.rst>`_
     - ``vrd_quad``
     - detailed placement
     - -49.9
     -
     - -8.8
     -
     -
     - 49.6% utilization
     - c4016db (flow 1aeacbd)
   * - `quad-frozen-grt <quad-frozen-grt.rst>`_
     - ``vrd_quad``
     - tree
     - -85.7
     - -7.01
     - +2.0
     -
     -
     - 67,172 cells
     - c4016db (flow 1aeacbd)
   * - `quad-frozen-grt <quad-frozen-grt.rst>`_
     - ``vrd_quad``
     - global route, 20%
     - -85.1
     - -16.48
     - -8.0
     - 0
     -
     - 67,523 cells
     - c4016db (flow 1aeacbd)
   * - `top-frozen-views <top-frozen-views.rst>`_
     - ``vrd_cluster``
     - detailed placement
     - +2.4
     -
     - -172.3
     -
     -
     - 12,628 cells
     - c4016db (flow 87fe4c8)
   * - `top-frozen-views <top-frozen-views.rst>`_
     - ``vrd_cluster``
     - tree
     - -158.5
     -
     - -90.5
     -
     -
     -
     - c4016db (flow 87fe4c8)
   * - `top-frozen-views <top-frozen-views.rst>`_
     - ``vrd_cluster``
     - global route, 20%, before repair (stopped in legalization)
     - -261.5
     -
     - -74.7
     - 0
     -
     -
     - c4016db (flow 87fe4c8)
   * - `top-grt-views-route <top-grt-views-route.rst>`_
     - ``vrd_cluster``
     - global route, 20%, after repair
     - -76.8
     - -1.0
     - -75.3
     - 0
     -
     - 14,806 cells
     - c4016db (flow 9a5e308)
   * - `top-grt-views-route <top-grt-views-route.rst>`_
     - ``vrd_cluster``
     - detailed route, four passes (six threads)
     -
     -
     -
     -
     - 40
     -
     - c4016db (flow 9a5e308)
   * - `top-grt-views-route <top-grt-views-route.rst>`_
     - ``vrd_cluster``
     - final (extracted)
     - -61.5
     - -4.0
     - -34.1
     -
     -
     - 134,164 um2 with the partitions
     - c4016db (flow 9a5e308)
   * - `quad-frozen-route <quad-frozen-route.rst>`_
     - ``vrd_quad``
     - detailed route, four passes
     -
     -
     -
     -
     - 243
     -
     - c4016db (flow 1aeacbd)
   * - `quad-frozen-route <quad-frozen-route.rst>`_
     - ``vrd_quad``
     - final (extracted)
     - -77.2
     - -15.6
     - -2.8
     -
     -
     - 67,523 cells, 15,290 um2
     - c4016db (flow 1aeacbd, final stage of 9a5e308)
   * - `top-frozen-route <top-frozen-route.rst>`_
     - ``vrd_cluster``
     - tree
     - -68.7
     - -0.2
     - -106.5
     -
     -
     -
     - c4016db (flow 9a5e308)
   * - `top-frozen-route <top-frozen-route.rst>`_
     - ``vrd_cluster``
     - global route, 20%, after repair
     - -101.3
     - -0.8
     - -84.0
     - 0
     -
     - 15,760 cells
     - c4016db (flow 9a5e308)
   * - `top-frozen-route <top-frozen-route.rst>`_
     - ``vrd_cluster``
     - detailed route, four passes (six threads)
     -
     -
     -
     -
     - 54
     -
     - c4016db (flow 9a5e308)
   * - `top-frozen-route <top-frozen-route.rst>`_
     - ``vrd_cluster``
     - final (extracted)
     - -92.5
     - -1.4
     - -81.7
     -
     -
     - 134,256 um2 with the partitions
     - c4016db (flow 9a5e308)
   * - `engine-eco <engine-eco.rst>`_
     - ``vrd_engine``
     - ECO stage on the routed database (stopped, DRT-1231)
     - -6.4 before, +1.0 in a trial of the port buffer sizing
     -
     - +0.4 before
     -
     - 4,424, 1,536, then stopped
     - 4 port buffers, 42 clock buffers, 135 hold buffers
     - c4016db (flow cfff3e0)
   * - `clock-depth <clock-depth.rst>`_
     - ``vrd_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 55,715 cells, 12,994 um2
     - f957907
   * - `clock-depth <clock-depth.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 35,879 cells, 6,824 um2
     - f957907
   * - `clock-depth <clock-depth.rst>`_
     - ``vrd_cluster``
     - synthesis
     -
     -
     -
     -
     -
     - 9,921 cells, 1,361 um2
     - f957907
   * - `ack-worst-case <ack-worst-case.rst>`_
     - ``vrd_cluster``
     - bench, ``core_rate`` with the acknowledge worst case
     -
     -
     -
     -
     -
     - FAIL: next offer 10 cycles after an acknowledge (11 with the limits raised), against 9
     - c4016db (bench of 1e83d70)
   * - `mutants-survivors <mutants-survivors.rst>`_
     - ``vrd_quad``
     - mutants, with the quad's own bench
     -
     -
     -
     -
     -
     - 26 of 30 (bar 85%), control 16 of 20; the worst-case phase left out
     - c4016db (bench of 4f1cb14)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_engine``
     - tree, clock trees by groups
     - +2.5
     -
     - +9.7
     -
     -
     - 39,617 cells, insertion 204.1 to 264.5 ps
     - 7b12915 (flow f9063f0)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_engine``
     - global route, 20%
     - +7.7
     -
     - -2.2
     - 0
     -
     - 39,742 cells
     - 7b12915 (flow f9063f0)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_engine``
     - detailed route, four passes
     -
     -
     -
     -
     - 21,261, 4,958, 4,146, 183
     -
     - 7b12915 (flow f9063f0)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_quad``
     - tree, clock trees by groups
     - -34.5
     -
     - +8.5
     -
     -
     - 66,807 cells, insertion 228.9 to 313.4 ps
     - 7b12915 (flow f9063f0, SDC 8723437)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_cluster``
     - tree on the partitions' tree views
     - -255.8
     -
     - -111.9
     -
     -
     - 18,392 cells; top registers 535.2 to 887.7 ps
     - 7b12915 (flow f9063f0)
   * - `clock-groups <clock-groups.rst>`_
     - all three
     - flat timing at the tree stage
     - -343.3
     -
     - -157.1
     -
     -
     - insertion 1,056.7 ps, skew 578.4 ps
     - 7b12915 (flow f9063f0)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_engine``
     - tree, rebuilt on the merged source
     - +7.8
     -
     - +9.5
     -
     -
     - 40,359 cells, insertion 204.5 to 277.3 ps, skew 72.8
     - 0735661 (flow 7fa33cb)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_quad``
     - tree, rebuilt on the merged source
     - -26.8
     -
     - +9.3
     -
     -
     - 65,294 cells, insertion 201.0 to 278.6 ps, skew 77.6
     - 0735661 (flow 7fa33cb)
   * - `clock-groups <clock-groups.rst>`_
     - ``vrd_cluster``
     - tree on the partitions' tree views, taps on the trunk
     - -18.3
     -
     - -27.5
     -
     -
     - 13,814 cells; top registers 296.6 to 581.5 ps
     - 0735661 (flow 7fa33cb)
   * - `clock-groups <clock-groups.rst>`_
     - all three
     - flat timing at the tree stage
     - -82.6
     -
     - -47.2
     -
     -
     - insertion 583.1 ps, skew 271.6 ps
     - 0735661 (flow 7fa33cb)
   * - `base-route-engine <base-route-engine.rst>`_
     - ``vrd_engine``
     - global route, 20%
     - +10.5
     -
     - +4.2
     -
     -
     -
     - 0735661 (flow 7fa33cb)
   * - `base-route-engine <base-route-engine.rst>`_
     - ``vrd_engine``
     - detailed route, four passes
     -
     -
     -
     -
     - 19,913, 4,755, 3,803, 200
     - 2,332 s
     - 0735661 (flow 7fa33cb)
   * - `base-route-engine <base-route-engine.rst>`_
     - ``vrd_engine``
     - final, extracted
     - +9.2
     -
     - -1.6
     -
     -
     - tree 191.3 to 261.9 ps, skew 70.6 ps
     - 0735661 (flow 7fa33cb)
   * - `base-route-engine <base-route-engine.rst>`_
     - ``vrd_engine``
     - signoff
     - +9.7
     -
     - -1.6
     -
     -
     - FAIL, 14 passed; clocks met; netlist refused by Yosys
     - 0735661 (flow 7fa33cb)
   * - `base-route-engine <base-route-engine.rst>`_
     - ``vrd_engine``
     - signoff, rebuilt with the naming fix
     - +10.3
     -
     - +1.6
     -
     - 200
     - FAIL, 15 passed; open: routing, drc, lvs, electrical
     - 0735661 (flow 4e040f1)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 56,961 cells, 13,167 um2
     - d9d17c9 (base revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 61,354 cells, 13,555 um2
     - d9d17c9 (final revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 38,313 cells, 7,000 um2
     - d9d17c9 (base revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 38,695 cells, 7,048 um2
     - d9d17c9 (final revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_cluster``
     - synthesis
     -
     -
     -
     -
     -
     - 9,841 cells, 1,348 um2
     - d9d17c9 (base revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_cluster``
     - synthesis
     -
     -
     -
     -
     -
     - 9,885 cells, 1,355 um2
     - d9d17c9 (final revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 38,009 cells, 6,986 um2
     - 4dfbc9f (base revision)
   * - `sgi-final-synth <sgi-final-synth.rst>`_
     - ``vrd_engine``
     - synthesis
     -
     -
     -
     -
     -
     - 48,884 cells, 8,234 um2
     - 4dfbc9f (final revision, with the SGI beat)
   * - `base-route-converged <base-route-converged.rst>`_
     - ``vrd_engine``
     - final, routed to convergence
     - +3.2
     -
     - +4.8
     -
     - 0
     - 40,586 cells; signoff FAIL, 24 passed, open: electrical
     - 0735661 (flow 4304ab6)
   * - `base-route-converged <base-route-converged.rst>`_
     - ``vrd_quad``
     - final, routed to convergence
     - -69.4
     - -9.48
     - +2.8
     -
     - 0
     - 65,688 cells; signoff FAIL, 23 passed, open: slack, clocks, electrical
     - 0735661 (flow 4304ab6)
   * - `base-route-converged <base-route-converged.rst>`_
     - ``vrd_cluster``
     - global route on the routed partitions
     - -38.5
     -
     - -37.1
     - 0
     -
     -
     - 0735661 (flow 4304ab6)
   * - `base-route-converged <base-route-converged.rst>`_
     - ``vrd_engine``
     - final revision, detailed placement
     -
     -
     -
     -
     -
     - 48,859 cells, 62%
     - 0735661 (flow 036793f)
   * - `engine-signoff <engine-signoff.rst>`_
     - ``vrd_engine``
     - signoff
     - +1.8
     -
     - +6.1
     -
     - 0
     - 40,682 cells, 5,703 um2; SIGNOFF PASS, 28 passed
     - 0735661 (flow 35f5cef)
   * - `base-route-converged <base-route-converged.rst>`_
     - ``vrd_quad``
     - signoff, global route's last repair
     - -72.4
     - -6.35
     - +5.9
     -
     - 0
     - 65,780 cells, 8,672 um2; SIGNOFF OPEN, 25 passed
     - 0735661 (flow 35f5cef)
   * - `final-engine-mutants <final-engine-mutants.rst>`_
     - ``vrd_engine``
     - mutants, final revision
     -
     -
     -
     -
     -
     - 30 of 30 (bar 85%), control 18 of 20; 25 of 30 before
     - 635f6b1 (bench of 462a38b)
   * - `final-engine-mutants <final-engine-mutants.rst>`_
     - ``vrd_engine``
     - mutants, base revision
     -
     -
     -
     -
     -
     - 30 of 30 (bar 85%), control 17 of 20; 29 of 30 before
     - 635f6b1 (bench of 462a38b)
   * - `sgi-best-placed <sgi-best-placed.rst>`_
     - ``vrd_quad``
     - final revision, detailed placement
     - +1.6
     - 0.0
     - -9.7
     -
     -
     - 70,566 cells, 54%; SGI best +86.7 ps
     - ded5072 (final revision, flow of 635f6b1)
   * - `quad-select-copies <quad-select-copies.rst>`_
     - ``vrd_quad``
     - global route
     - -16.5
     - -0.51
     - +10.0
     - 0
     -
     - 65,251 cells, SLVT 20.0%
     - ad9ebac
   * - `quad-select-copies <quad-select-copies.rst>`_
     - ``vrd_quad``
     - signoff, routed clean in six passes
     - -26.0
     - -0.54
     - +5.5
     -
     - 0
     - SIGNOFF OPEN, 25 passed
     - ad9ebac
   * - `quad-select-copies <quad-select-copies.rst>`_
     - ``vrd_quad``
     - ECO stage, two rounds (not kept)
     - -11.7
     - -0.09
     - -26.6
     -
     - 0
     - lvs: five zero-length M2 wires missing from the GDS
     - ad9ebac (flow 77ad814)
   * - `top-trunk-ends <top-trunk-ends.rst>`_
     - ``vrd_cluster``
     - global route, six tree variants
     - -0.7
     - 0.0
     - +10.0
     - 0
     -
     - on the partition views of 35f5cef
     - ad9ebac and work tree
   * - `top-routed <top-routed.rst>`_
     - ``vrd_cluster``
     - final stage after the ECO stage
     - +3.9
     - 0.0
     - +3.6
     -
     - 0
     - 14,209 cells, SLVT 5.7%
     - 47cfe53
   * - `engine-signoff <engine-signoff.rst>`_
     - ``vrd_engine``
     - signoff, rebuilt on the flow of ad9ebac
     - +1.8
     - 0.0
     - +6.1
     -
     - 0
     - SIGNOFF PASS, 28 passed (figures equal to 35f5cef's)
     - 0735661 (flow ad9ebac)
   * - `quad-eco <quad-eco.rst>`_
     - ``vrd_quad``
     - ECO stage, three rounds, and sign-off
     - +0.7
     - 0
     - +1.5
     -
     - 0
     - SIGNOFF PASS, 28 passed; 65,309 cells, SLVT 20.1%
     - 9e45c3f
   * - `top-routed <top-routed.rst>`_
     - ``vrd_cluster``
     - ECO stage on the quad's ECO views, and sign-off
     - +9.6
     - 0
     - +1.3
     -
     - 0
     - SIGNOFF OPEN, 28 passed: port skew 58.6 ps at ``dbl_valid``, levels
     - 9e45c3f
   * - `final-quad-route <final-quad-route.rst>`_
     - ``vrd_quad`` (final)
     - global route
     - -30.0
     -
     - +10.0
     - 0
     -
     - 74,678 cells, SLVT 19.3%
     - 9e45c3f
   * - `functional-repairs <functional-repairs.rst>`_
     - all levels
     - bench, both revisions
     -
     -
     -
     -
     -
     - 20 of 20 runs (base), 22 of 22 (final)
     - e2fb9c4
   * - `engine-repaired <engine-repaired.rst>`_
     - ``vrd_engine``
     - to GDS from synthesis, and sign-off
     - +13.5
     - 0
     - +5.1
     -
     - 0
     - SIGNOFF PASS, 28 passed; 40,658 cells, SLVT 14.9%
     - e2fb9c4
   * - `quad-repaired <quad-repaired.rst>`_
     - ``vrd_quad``
     - global route (detailed route not ended)
     - -20.2
     - -1.58
     - +10.0
     - 0
     -
     - 66,017 cells, SLVT 18.2%
     - e2fb9c4
   * - `quad-repaired-eco <quad-repaired-eco.rst>`_
     - ``vrd_quad``
     - detailed route, ECO stage (swap mode), final stage, sign-off
     - +3.1
     - 0
     - +0.7
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed, electrical (one slew pin, 325.3 ps against 320); setup +3.2, hold +0.7 ps in sign-off; 66,017 cells, SLVT 18.7%
     - e2fb9c4
   * - `final-quad-repaired-grt <final-quad-repaired-grt.rst>`_
     - ``vrd_quad`` (final)
     - global route
     - -38.1
     - -2.66
     - +10.0
     - 0
     -
     - 74,588 cells, SLVT 19.5%; skew 100.5 ps
     - e2fb9c4
   * - `final-engine-repaired <final-engine-repaired.rst>`_
     - ``vrd_engine`` (final)
     - detailed route and final stage
     - -74.5
     - -0.69
     - +6.0
     - 0
     - 0
     - 54,156 cells, SLVT 14.0%; skew 144.7 ps; no ECO stage
     - e2fb9c4
   * - `top-mutants-quad3 <top-mutants-quad3.rst>`_
     - ``vrd_cluster``
     - mutants
     -
     -
     -
     -
     -
     - 27 of 30 (bar 85%), control 14 of 20 (bar 70%); control 11 of 20 before
     - d036c1d (bench of 68cdf90)
   * - `engine-rebuilt <engine-rebuilt.rst>`_
     - ``vrd_engine``
     - to GDS from synthesis on a new machine, and sign-off
     - +13.5
     - 0
     - +5.1
     -
     - 0
     - SIGNOFF PASS, 28 passed; figures as engine-repaired
     - 1e92907
   * - `final-engine-eco <final-engine-eco.rst>`_
     - ``vrd_engine`` (final)
     - to GDS from synthesis, ECO stage (Vt swaps), sign-off
     - +4.1
     - 0
     - +6.0
     -
     - 0
     - SIGNOFF PASS, 28 passed, on the quads of e99f1c8 (1e92907: gatesim failed on the quad's switch_race fault); 263 cells swapped
     - 1e92907, e99f1c8
   * - `final-quad-grt <final-quad-grt.rst>`_
     - ``vrd_quad`` (final)
     - global route
     - -44.6
     - -4.23
     - +10.0
     - 0
     -
     - 73,047 cells, SLVT 18.4%, 54% at global route
     - b588dc5
   * - `quad-reworked <quad-reworked.rst>`_
     - ``vrd_quad``
     - to GDS from synthesis, ECO stage (Vt swaps), sign-off
     - +1.5
     - 0
     - +2.5
     - 0
     - 0
     - SIGNOFF FAIL, 25 passed: mutants 80% of 85%, one clock pin 86.0 ps, one data pin 324.5 ps; 61,495 cells
     - b588dc5
   * - `quad-e99f1c8 <quad-e99f1c8.rst>`_
     - ``vrd_quad``
     - to the ECO stage from synthesis, stopped for new RTL
     - +3.2
     - 0
     - +0.5
     - 0
     - 0
     - -28.6 ps (TNS -2.15 ns) at global route; 63,784 cells there, SLVT 18.5%
     - e99f1c8
   * - `quad-e99f1c8 <quad-e99f1c8.rst>`_
     - ``vrd_quad`` (final)
     - global route
     - -23.3
     - -0.38
     - +10.0
     - 0
     -
     - 70,547 cells, SLVT 21.2%
     - e99f1c8
   * - `quad-e99f1c8 <quad-e99f1c8.rst>`_
     - ``vrd_cluster``
     - global route, on the partitions' global-route views
     - -4.6
     - -0.02
     - +10.0
     - 0
     -
     - 13,968 cells, SLVT 7.4%
     - e99f1c8
   * - `quad-acked <quad-acked.rst>`_
     - ``vrd_quad``
     - to GDS from synthesis, ECO stage (Vt swaps), sign-off
     - +3.5
     - 0
     - +2.7
     - 0
     - 0
     - SIGNOFF FAIL, 26 passed: electrical on a stale pending row, one clock pin 60.8 ps at TT; 63,727 cells
     - 6ee057d
   * - `quad-acked <quad-acked.rst>`_
     - ``vrd_quad`` (final)
     - to GDS from synthesis, ECO stage (Vt swaps)
     - -17.1
     -
     - +3.1
     - 0
     - 0
     - 73,217 cells, SLVT 22.9%
     - 6ee057d
   * - `top-acked <top-acked.rst>`_
     - ``vrd_cluster``
     - to GDS from synthesis, ECO stage (two rounds), sign-off
     - +2.7
     - 0
     - +1.5
     - 0
     - 0
     - sign-off slack passes everywhere, one data pin 337.7 ps; 14,142 cells, SLVT 7.4%
     - 6ee057d
   * - `final-top-eco <final-top-eco.rst>`_
     - ``vrd_cluster`` (final)
     - from synthesis to the ECO stage's first round, stopped by its router
     - +15.6
     -
     - -2.2
     - 0
     - 1
     - 14,107 cells at global route, SLVT 8.6%
     - 6ee057d
   * - `quad-far-sinks <quad-far-sinks.rst>`_
     - ``vrd_quad``
     - from the tree stage (far clock sinks on copies) to GDS, ECO stage (Vt swaps, one halfway buffer), sign-off
     - +3.2
     - 0
     - +3.4
     - 0
     - 0
     - SIGNOFF PASS, 28 passed (the first run failed only on its stale clock row); 63,745 cells, SLVT 20.4%
     - 6ee057d
   * - `quad-far-sinks <quad-far-sinks.rst>`_
     - ``vrd_quad`` (final)
     - from the tree stage (far clock sinks on copies) to GDS, ECO stage (Vt swaps), sign-off
     - -18.5
     - -0.04
     - -1.6
     - 0
     - 0
     - SIGNOFF FAIL, 26 passed: slack open, clocks on its stale pending row; 73,233 cells, SLVT 22.2%
     - 6ee057d
   * - `top-far-sinks <top-far-sinks.rst>`_
     - ``vrd_cluster``
     - from the floorplan on the quad of quad-far-sinks to GDS, ECO stage (three rounds), sign-off
     - +6.8
     - 0
     - +2.9
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; 14,151 cells, SLVT 7.1%
     - 6ee057d
   * - `top-far-sinks <top-far-sinks.rst>`_
     - ``vrd_cluster`` (final)
     - from the floorplan on the final quad of quad-far-sinks to GDS, ECO stage (three rounds)
     - +13.8
     - 0
     - +0.1
     - 0
     - 0
     - not signed off; 14,126 cells, SLVT 8.6%
     - 6ee057d

The RTL column gives ``git log -1 --format=%h`` of the tree each level was
synthesised from, with "work tree" where its RTL was not yet committed. The
first engine row is from its first placement, before the core was pulled
in from the west and east edges, and the second passes the floorplan check.
The RTL changed between and during the first runs, and the quad's last
netlist there predates an edit of ``vrd_quad_core.sv`` made while it was
synthesised. Hold is with ideal clocks throughout. The quad's outline is
derived in `quad-outline <quad-outline.rst>`_, with the cell counts for
``LINES`` = 32, 48 and 64.

Pictures
--------

``make images`` draws each placed level from its database into
``runs/vrd_LEVEL.png`` (``flow/picture.tcl`` and ``flow/image.py``).

Floorplan check
---------------

``make check`` runs ``flow/check_floorplan.tcl`` on both placed partitions.
It was seen to fail on bad inputs: on the engine's global placement before
stitching (``CHECK_DB=build/vrd_engine/3_gpl.odb``: cells in macro halos, off
the tap grid, no chain from ``scan_in`` to ``scan_out``), and on the engine's
first placement, where it found nine pins on the ends of supply straps.

Stage checks
------------

After the detailed route, an ECO stage (``flow/eco.tcl``, ``5_eco.odb``)
works on the routed database in rounds on extracted parasitics: weak port
buffers sized up, slow clock leaf nets split, setup and hold repair, an
incremental global route of the touched nets and the router again
(``ECO_ROUTE_ITERATIONS``), which keeps every wire still in place. It is
not part of the chain to GDS unless ``ECO_LEVELS`` names the level: on the
engine its router went at the pace of a full route and stopped with
DRT-1231 (run record engine-eco), and the final stage reads the detailed
route.

Every OpenROAD stage reads its SDC through ``flow/constraints.tcl``, which
stops the stage on any name that matches nothing (FLW-0301). Global and
detailed placement end with ``check_setup`` and stop on an unconstrained
endpoint, an unclocked register, a loop or a clock problem (FLW-0302);
unstitched scan inputs are left out before stitching. The floorplans check
every macro for placement, grid, overlap and pins on tracks (FLW-0321,
``flow/check_macros.tcl``), and the grid stages check that every supply pin
is on its net and that ``check_power_grid`` passes (FLW-0311, FLW-0312,
``flow/check_supply.tcl``). Each was seen to fail once on a bad input, in
scratch runs on the engine's databases: an SDC with a pin that does not
exist (FLW-0301), an SDC that left ``line_*`` without output delays (FLW-0302,
269 endpoints), a tap with its VDD pin disconnected (FLW-0311), and the top's
floorplan with partition views made on the kit's tracks (FLW-0321, every
partition off track). ``flow/abstract.tcl`` stops when an output of a
timing view has neither an arc nor a constant function (FLW-0602); it
listed 43 pins on a view written before constants were marked.

Continuous integration
----------------------

``make ci`` (called by ``.ci/run``) runs side by side: signoff's
``lock,design,bench`` checks of each level (``build/ci/quad``, ``engine``,
``cluster``), with the mutants in the top's run and its coverage in a run of
its own (``build/ci/cluster.coverage``), the quad's flow to detailed
placement with its floorplan check, signoff's early checks on the quad's
``3_gpl.odb``, and the early checks of the engine and the top on their
placed databases or, without one, their synthesised netlists. Without a
placed top, its early run uses the ``rtl`` variant of
``signoff/vrd_cluster.toml``, in which the partitions have no views yet
(``-D views=rtl``).

The quad's chain is the critical path, and everything else finishes well
inside it. Its early checks start as soon as global placement is written,
beside stitching and detailed placement, and the bench, mutant and coverage
runs are niced so that the chain keeps its core. Global placement runs on
14 threads in CI (``GPL_THREADS_quad``), which writes the same database as
the flow's eight.
