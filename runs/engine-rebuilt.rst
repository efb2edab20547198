The base engine rebuilt on a new machine
========================================

The build folder did not survive a move to a new machine, so the base
engine was built again from synthesis with ``make engine`` (eight threads a
stage) on 1e92907. Its RTL is the engine of e2fb9c4, and the only flow
change since then, the ECO stage, does not reach the base engine. The run
went beside the final engine's detailed route, the quad's placement and two
bench builds. Then::

   signoff run signoff/vrd_engine.toml --record --out build/signoff/vrd_engine
   SIGNOFF PASS vrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Against ``engine-repaired``
   * - tree
     - +10.1
     - +9.7
     - the same
   * - global route
     - +8.2
     - +10.0
     - the same
   * - final (flow's extraction)
     - +10.0
     - +5.1
     - the same; 0 router violations in 49.9 minutes, peak 17.0 GB
   * - sign-off
     - +13.5
     - +5.1
     - the same

The tree reaches the registers at 194.6 to 256.2 ps at the slow corner
(skew 61.6 ps), as before. Sign-off's power on the workload reads 7.72 mW
against 7.59 mW, and its bench figures moved (acknowledge to offer 7 cycles
against 6), because the bench's traffic now runs through the quads of
1e92907. The layout picture is that of ``engine-repaired``. The databases
were not compared byte for byte.
