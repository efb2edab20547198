The top's groups at the trunk's ends
====================================

The top's clock groups (its own gates and registers) used to hang on the
trunk buffer nearest to their loads and were then matched to the latest
group at the slow corner by chains of BUFx2. On the global route of the top
over the routed partitions of 35f5cef, the quads' ``cpu_req_data`` inputs
missed hold at the fast corner by 31.2 ps::

   0.0    0.0 ^ mesh_clk (in)
 ...
 281.2      ^ u_ring.u_request_fifo.read_binary[0]$_DFF_P_/CLK   (reference of the port budget)
 299.8      v u_quad2/cpu_req_data[54] (vrd_quad)
 234.2      ^ u_quad2/mesh_clk (vrd_quad)
  88.8      library hold time (the quad's fast view)
 -31.2      slack (VIOLATED)

The trunk's delay is mostly wire: its BUFx16f stages take about 30 ps each
at both corners. The matching chains are all cell delay, which shrinks by
about half from the slow corner to the fast one. So a group tapped early on
the trunk and matched at the slow corner behind a long chain runs early at
the fast corner. The register that the port budgets count from stood 239 ps
behind the quads' clock pins at the slow corner and only 47 ps at the fast
one, while the quads' own flops stand 114 to 190 ps behind their pins at
the fast corner.

Runs
----

All on a work tree of the top over copies of the routed partition views of
35f5cef, four threads, judged at global route. The last column is the
spread of the top's clock sinks (its registers and the partitions' clock
pins) at the slow corner, from the stage's clock report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold at FF (ps)
     - Clock sinks at SS (ps)
   * - r1
     - SLVT delay buffers (RVT before: hold -37.1 ps on 4304ab6)
     - -17.5
     - -31.2
     - 300.9 to 569.4
   * - r2
     - r1 with trunk buffers every 45 um instead of 90 um
     - -29.0
     - -27.4
     - 372.9 to 621.2
   * - r3
     - r1 with the groups on the last buffer of every column
     - -28.2
     - -25.0
     - 304.7 to 559.8
   * - r4
     - r1 with the groups on the last buffers of the two columns that the
       trunk's split feeds (the quads' columns)
     - -57.0
     - +10.0
     - 325.5 to 606.7
   * - r5
     - r4 with the matching delay of the top's gates ahead of them
     - -0.7
     - +10.0
     - 331.9 to 611.2
   * - r6
     - r5 with the target taken from the partitions' columns only
     - -30.7
     - +10.0
     - 300.7 to 586.4

r2 makes the trunk more cell-like but adds buffers and insertion, and moves
hold by 4 ps. r3 still hangs most of the top's groups on the engine's
column, which is itself matched by a chain of 12 buffers. r4 shares the
whole wire trunk with the quads and meets hold, but leaves a region gate
copy clocked at the trunk's end with an enable (an OR of the quads'
``west_rsp_credits`` through four OR cells and 220 ps of wire buffers) that
arrives 57.0 ps late. With the delay ahead of the gate instead of behind
it, the gate's clock pin comes later by the chain and the enable meets
(r5). r6 keeps the partitions' pins free of delay, which brings the top's
registers under 600 ps, but the region gate's enable misses again by
30.7 ps.

r5 was kept (``TRUNK_TAPS = ends`` and ``CLOCK_DELAY_AHEAD_OF_GATES = 1``
in the top's settings, commit 77ad814). Its cost is insertion: the top's
latest registers stand at about 610 ps at the slow corner, over the 600 ps
of the flat budget. Partitions set neither variable, and their tree stages
come out unchanged (the engine's of this flow equal those of 35f5cef byte
for byte).

Not run: the trunk with the engine's column fed from the split as well,
which would replace the engine's chain of 12 buffers by wire.
