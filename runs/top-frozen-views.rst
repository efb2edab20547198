The top on the frozen partitions' globally routed views
=======================================================

``make build/vrd_cluster/5_grt.odb VIEWS=grt`` (eight threads) took the top
from its floorplan on the views of the engine and quad of run records
"engine-frozen" and "quad-frozen-grt", after the session's landing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast (ps)
     - Other
   * - floorplan
     -
     -
     - die 606.336 x 281.472 um, channels 12.0 um (columns) and 11.88 um
       (central), 2,059 port buffers in the strips
   * - detailed placement (ideal clocks)
     - +2.4
     - -172.3
     - 12,628 cells, SLVT 4.7%
   * - tree
     - -158.5
     - -90.5
     - mesh_clk 379.3 to 1,163.7 ps at the slow corner (mean 1,019.7 ps),
       ring_clk 245.1 to 287.0 ps
   * - global route, 20%, first pass
     - -261.5
     - -74.7
     - no overflow, 5.7% of the capacity used

The first global route passed with no overflow and no detours: on the old
views, with the engine's line pins packed into 38 um of its east edge, it
read -3,718 ps before repair. Its repair then stopped in legalization::

   [WARNING DPL-0005] Overlap check failed (1).
    port_buffer_60 (BUFx4_ASAP7_75t_R) overlaps input1 (BUFx6f_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.
   Error: global_route.tcl, 62 DPL-0033

``input1`` is one of the floorplan's strip port buffers (BUFx4, FIRM),
which repair resized to a BUFx6f in place. ``legalize_changed`` locks the
untouched cells and leaves FIRM ones where they are, so the wider buffer
stayed over its neighbour; ``legalize``, used before global route, releases
FIRM cells for the placer and fixes them again after. The fix belongs in
``legalize_changed`` (release changed FIRM cells the same way), which every
level's later stages read, so it was left for the next build of all
levels. No database of this stage was written.
The top's flops sit about 1 ns down its tree, balanced to the partitions'
flops, which is the flat insertion miss in the README.
