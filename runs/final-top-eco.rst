The final top on the quad of 6ee057d, to its ECO stage
======================================================

The final top was built from synthesis with ``make REVISION=final
cluster`` (eight threads a stage) on the routed views of the final quad of
run record ``quad-acked`` (which misses setup by 17.1 ps inside) and of
the final engine of run record ``final-engine-eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +2.5
     - +10.0
     -
   * - global route
     - -2.9 (TNS -2.9 ps)
     - +10.0
     - 14,107 cells, SLVT 8.6%, no overflow
   * - detailed route
     -
     -
     - 29 passes to 0 violations in 19 minutes
   * - ECO stage, round 1, extracted
     - +15.6
     - -2.2
     - 38 clock pins over 55 ps at SS, worst 236.0 ps; two leaf nets of the region gate's registers split
   * - ECO stage, round 1, router
     -
     -
     - stopped at 1 violation (FLW-0462)

The round's router ended with one short on M6 at quad0's pin
``north_line_data[186]`` (137.28, 195.13 um), and the ECO stage stopped
there, as it must when its router leaves violations::

   [ERROR FLW-0462] round 1: the router left 1 violations (.../reports/5_eco_drc.rpt)

The top has no final stage, GDS or sign-off. The clock pin at 236.0 ps at
the slow corner, far above the base top's 50.5 ps after its ECO stage, was
not looked into, nor was the short. Both are the next work on the final
top, with the final quad's setup.
