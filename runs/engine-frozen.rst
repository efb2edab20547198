The engine on the frozen RTL, in its freeze outline
====================================================

The engine was built by ``make engine`` (eight threads) from the frozen RTL
of c4016db, in the outline derived for the freeze (114.912 x 127.44 um, from
123.12 um) and with the flow of 1aeacbd: port buffers that keep the port's
net and are on their supplies, and a clock buffer beside each far SRAM
clock pin. The stages up to global route ran beside the quad's placement
and CI's clean-clone run, the detailed route beside the quad's tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast (ps)
     - Other
   * - detailed placement (ideal clocks)
     - +30.7
     - -9.8
     - 443 port buffers; 51.1% utilization (``make check-utilization``)
   * - tree
     - -16.3
     - +9.6
     - slow 455.8 to 551.7 ps, skew 95.9 ps; 40,349 cells, SLVT 16.8%
   * - global route, 20%
     - -8.3 (TNS -10.3)
     - +6.9
     - no overflow; 40,519 cells
   * - detailed route
     -
     -
     - 20,726, 4,486, 3,746 and 131 violations after the four bounded
       passes (19.7, 30.7, 26.5 and 15.7 min; the stage 1 h 35 min)
   * - final, extracted
     - -7.9 (TNS -10.2)
     - +0.4
     - slow 433.7 to 534.4 ps, skew 100.7 ps

Of the 131 violations left, 69 are M2 end-of-line keep-out, 32 metal
spacing and 18 shorts, spread over the block as before (195 in the old
outline, 144 at ee90855). The taller outline gave the placer 3.5% more
core, and the tree and global route came out within a few picoseconds of
the last run.

.. image:: route-engine-frozen.png

Sign-off
--------

``signoff run signoff/vrd_engine.toml -j 8 --record`` (16 minutes, beside
the quad's tree): SIGNOFF FAIL, 21 passed, against 17 in the old outline.

::

   SIGNOFF FAIL vrd_engine (not signed off): 21 passed; failed: electrical;
   open: routing, drc, lvs, slack, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Old outline (d9be8ba)
     - Freeze outline
   * - structure
     - fail, port buffers' nets
     - pass
   * - design, bench, gatesim
     - fail or error
     - pass (gatesim 24 of 24)
   * - electrical
     - open, 22 pins over 0.32 ns of slew
     - every item met; it failed only because its pending row was still
       listed, which is now removed
   * - slack
     - -4.2 ps on 13 endpoints
     - -8.1 ps on 4: ``axi_awready`` through its port buffer to the W
       channel's clock-gate enable
   * - clocks
     - 80.6 ps clock-pin slew on 39 pins
     - 85.0 ps on 64 pins (typical corner, 60 ps allowed)
   * - routing, lvs, drc
     - 195 violations, 17 shorts, 6 M4 markers
     - 131 violations, 14 shorts, 2 M4.S.1 markers

Coverage, mutants (five survivors noted, as before), equivalence, RTL,
crossings, power, IR and the SDC checks pass. The bench and gatesim of this
run read the tree as it stood while the run went on, which took the paired
events of 7700eb3 into the later checks.

What is left on the engine is the router's last violations, the clock-pin
slew at the leaves of the merger and switch registers, and one port path
into a clock-gate enable. None of them needs the RTL.
