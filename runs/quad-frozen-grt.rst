The quad on the frozen RTL, to global route
===========================================

The quad was built by ``make build/vrd_quad/5_grt.odb`` (four threads) from
the frozen RTL in its freeze outline (225.936 x 129.6 um) with the flow of
1aeacbd: chain pins at least 0.144 um apart, 461 port buffers, the scan
enable's buffer tree. It ran beside the engine's route and CI's clean-clone
run, from 17:20 to 19:51.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast (ps)
     - Other
   * - detailed placement (ideal clocks)
     - -49.9
     - -8.8
     - 49.6% utilization (``make check-utilization``); target density 0.39
   * - tree
     - -85.7 (TNS -7.0 ns)
     - +2.0
     - slow 541.7 to 673.5 ps, skew 131.9 ps; 67,172 cells, SLVT 16.9%
   * - global route, 20%
     - -85.1 (TNS -16.5 ns)
     - -8.0
     - no overflow; slow 555.6 to 690.0 ps, skew 134.4 ps; 67,523 cells,
       SLVT 17.7%

.. image:: grt-quad-frozen.png

The worst paths are port paths, as before, and they are worse: the first
global route of 4a82b6c read -50.9 ps. The output path of
``east_line_data[135]`` after the tree shows why::

   27.4  127.9 ^ delaybuf_181_mesh_clk/Y (BUFx12_ASAP7_75t_L)
   ...   (twelve delay buffers, 23.6 ps each)
   23.5  387.1 ^ delaybuf_192_mesh_clk/Y (BUFx12_ASAP7_75t_L)
   ...
    0.5  647.2 ^ east_line_data[135]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  136.1  969.6 ^ _066360_/Y (INVx5_ASAP7_75t_L)
       -781.0  920.2   output external delay
                -85.7   slack (VIOLATED)

The tree builder balances the ungated line branch against the cores'
branches, which pass up to three clock gates, with a chain of twelve delay
buffers (270 ps), so the pass-through registers sit at about 650 ps, and
the port budgets, which count from the reference register's arrival
(620 ps here), leave the 5% derates and the tree's spread to the data. The
trimming of the delay chains took out 18 buffers of 44 chains. The cure is
a shorter tree for the gated branches (fewer gate levels in series, or the
gates cloned near their flops), which also bears on the flat insertion
delay of about 1 ns against 600 ps. The quad was not routed in detail this
session.

Not checked: the quad's detailed route, final stage and sign-off on the
frozen RTL.
