The quad with the select copies, bounded leaf clusters and SLVT repair
======================================================================

The routed quad of 35f5cef missed setup by 72.4 ps on 619 endpoints (TNS
-6.35 ns). A scratch STA session on its sign-off database and SS
parasitics sorted the 673 failing endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - From, to
   * - 2 and 4
     - -72.4, -68.0
     - ``u_scan.select_core_q`` to ``rescan_q`` and ``staged_valid_q``
   * - 50
     - -55.9
     - the pass-through registers to ``east_line_data``
   * - 306
     - -30.4
     - ``staged_row_q`` to the key registers
   * - 224
     - -26.7
     - ``staged_row_q`` to the row summaries

Three causes were read from the paths. The core select steered the 1,024
row bits of the select stage from one register through three buffer levels
(190 ps from its QN to the first AO22). The deepest paths ran on LVT and
RVT cells, because repair never takes SLVT (13% of the cells, against the
specification's 25%). And the tree builder clustered the leaf gates of the
ungated net by the buffer's load limit only, so one BUFx16f drove 19 leaf
gates over about 200 um: 64 ps of wire and 194 ps of slew at the line
gate's copy, whose pass-through registers then launched at 262 ps.

Changes (ad9ebac)
-----------------

* RTL, the freeze table's row for R15: a copy of the core select register
  for each 32-bit slice of the row (``g_slice[*].core_q``, 32 flops). Yosys
  merges equal flops, so synthesis now keeps any flop whose output wire
  carries ``keep`` (the engine's netlist is byte for byte the same).
* The quad's settings: leaf clusters of at most 16 sinks within 40 um,
  SLVT allowed in setup repair after the tree (``REPAIR_SETUP_SLVT``), and
  SLVT delay buffers for the matching chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - 35f5cef
     - ad9ebac
   * - tree stage, setup / hold
     - not recorded / -
     - -11.6 ps (TNS -0.25 ns) / +9.4 ps
   * - global route, setup / hold
     - -31.2 ps (TNS -6.85 ns) / +10.0 ps
     - -16.5 ps (TNS -0.51 ns) / +10.0 ps
   * - router passes
     - 8, clean
     - 6, clean (28,001, 5,708, 4,457, 201, 10, 0), 2,624 s
   * - final stage, extracted
     - -72.4 ps (TNS -7.11 ns) / +5.9 ps
     - -26.0 ps (TNS -0.73 ns) / +5.5 ps
   * - tree, slow corner
     - 186.8 to 271.1 ps
     - 194.5 to 270.0 ps, skew 75.4 ps
   * - cells, SLVT
     - 65,780, 18.6%
     - 65,251, 20.0%

Sign-off on this database (``signoff run signoff/vrd_quad.toml``)::

   SIGNOFF OPEN vrd_quad (not signed off): 25 passed; open: slack, clocks, electrical

* slack: -26.0 ps on 91 of 15,671 endpoints (TNS -0.54 ns), from an SRAM's
  read data through the row multiplexer, whose AO22x2 drives 43.4 fF of
  unbuffered wire (252.8 ps of slew), to ``staged_valid_q`` in the ungated
  registers' group; output setup -24.4 ps on 24 of 431 (``east_line_data``).
* electrical: 2 data pins at up to 340.9 ps (``_060391_/C``, and the
  multiplexer's next cell ``_060235_/C``).
* clocks: 11 of 6,970 clock pins at up to 92.3 ps at the typical corner, on
  two leaf nets of the ungated trees that the cluster bound did not reach
  (``clkbuf_2_1_0_clock_ungated_registers``, 17 sinks over 57 x 51 um).

Every other check passes, drc, lvs, routing, mutants and gatesim included.

The ECO stage on this route
---------------------------

``make build/vrd_quad/5_eco.odb`` (flow/eco.tcl, two rounds, eight
threads; its first two attempts were killed by the kernel for memory beside
sign-off runs, the router peaking at 28 GB). Round 1 sized 13 port
buffers up, split 4 clock leaf nets, and repair took setup from -26.0 to
+0.5 ps (74 cells resized, 62 of them to SLVT) before the router, which
cleared its 2,856 violations in four passes. Round 2 read -8.6 ps and
-18.9 ps of hold after that route, and its own route also ended clean. The
stage's last extraction read -0.2 ps and -17.3 ps, the final stage
-11.7 ps (east_line_data outputs) and -26.6 ps (``east_rsp_credits[4]``
into ``rsp_credits_q[4]``, whose clock now comes through a buffer that the
split put ahead of it). The difference is in the port budgets: they count
from the register at the mean clock arrival, which the SDC finds when it is
read, and the stage had read it once before any parasitics. ``eco.tcl``
now reads the SDC again after every extraction.

The ECO's database was not kept. Sign-off's lvs found five wires of the
database missing from the GDS, all on M2, and a further round started from
that database (a second stage, since removed) stopped its router with a
segmentation fault after 8,459 ``checkConnectivity break`` lines and
``bp.y() >= ep.y()`` errors, zero-length wire segments read back from the
database. The cause of those segments was not traced. The quad stays on
the detailed route's database, and the ECO stage serves the top only.

A likely cause was found later on the top: ``extract_parasitics`` drops
the router's patches from the database it runs on, and the stage extracted
in its own session before writing its database (the top came out of it
with 11,205 Min_Area markers on M2). The stage now extracts in a separate
OpenROAD from a copy (b2b8976). A rerun of the quad's ECO on that flow
routed its first round clean (3,191, 215, 137, 4, 0) and was stopped in its
second round to free the machine for the top's sign-off; it was not judged.

.. image:: quad-select-copies.png
