The engine of the repaired RTL, signed off
==========================================

The engine was built again from synthesis on the RTL of the functional
repairs (e2fb9c4: the clean's outstanding bits, the merge of the vPE being
loaded, the SGI doorbell during a switch, and the AXI handshakes closed in
the first cycle of reset), with the flow unchanged, eight threads a stage
(``make engine``), beside the quad's synthesis and placement and the top's
bench and mutant runs. Then::

   signoff run signoff/vrd_engine.toml --record --out build/signoff/vrd_engine
   SIGNOFF PASS vrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +50.7
     -
     - ideal clocks
   * - tree
     - +10.1
     - +9.7
     - after repair
   * - global route
     - +8.2
     - +10.0
     - no overflow
   * - final (flow's extraction)
     - +10.0
     - +5.1
     - 0 router violations (71.6 minutes on eight threads, peak 17.1 GB)
   * - sign-off
     - +13.5
     - +5.1
     - slack, clocks, electrical, drc, lvs, ir and the rest pass

The tree reaches the engine's registers at 194.6 to 256.2 ps at the slow
corner (skew 61.6 ps, against 193.6 to 262.2 ps before the repairs). The
routed engine has 40,658 cells, SLVT 14.9%; synthesis gave 38,033 (38,007
before). Sign-off's power on the workload is 7.59 mW, as before.

.. image:: engine-repaired.png
   :width: 450

Not measured here: the engine's utilization (``make check-utilization``,
52.3% before, a pending row) and the top on these views.
