Redistributor cluster documents
===============================

The redistributor cluster delivers virtual LPIs to sixteen cores. Its
documents are these.

.. list-table::
   :header-rows: 1

   * - File
     - Title
     - Contents
   * - ``spec.rst``
     - Redistributor cluster specification
     - operation, units, pipelines, switch protocol, sizes, floorplan,
       clocking, power, test and timing budgets
   * - ``interface.rst``
     - Interfaces of the redistributor cluster
     - pins, partition ports, messages, registers and collision outcomes
   * - ``design_review.rst``
     - Design review
     - findings on the plan, their fixes and the tests that cover them
   * - ``integration.rst``
     - Integration of the redistributor cluster
     - pins and their budgets, clock latency, gating, resets, register
       ring, scan, power and the IR share, the two revisions and the open
       items, for placing the cluster on the chip
   * - ``status.rst``
     - Status and weak points
     - the detailed state of each part and the weak points not yet closed

Run records and measured figures are in ``runs/``.
