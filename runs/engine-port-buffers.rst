The engine with port buffers, on a new machine
==============================================

The build folder was lost with the machine, so the engine was built again
from synthesis with ``make engine`` (eight threads), on the engine RTL of
35e4bdc (the AXI error count) and the floorplan of cf79843: line pins spread
over the east edge and a buffer at every port that meets logic, inserted at
global placement and kept from repair. The run met four faults of the new
port buffers and one of the tree on the way, each fixed in the flow before
the next stage ran.

Faults met
----------

Hold repair at the tree stopped on the first input port::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'ctl_sw_core[2]'.

The port's only load was the port buffer, which is marked do not touch, so
repair found nothing to buffer. The net between port and buffer is now
marked too, and repair leaves it alone (5d98c26).

After global route the table SRAM's inputs missed hold by 24.4 ps at the
fast corner, and repair gave up on them. Its clock pin had been put on the
root net of its register tree, whose driver stands 115 um away, and the
wire into the pin's 25 fF took 174 ps::

   18.8   90.4 ^ delaybuf_139_mesh_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   20.8  227.9 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
  173.9  401.9 ^ u_table.u_table.u_macro/clk (fakeram_256x64)

A BUFx12 now stands beside every SRAM clock pin more than 40 um from its
tap's driver (42f8781). Both engine SRAMs got one (45.2 and 115.1 um), and
the run was taken back to the tree.

The final stage's supply check found 886 supply pins off their nets, two for
each of the 443 port buffers. ``global_connect`` skips cells marked do not
touch (ODB-0383). The buffers are now connected before they are marked, and
the final stage lifts the marks around its own ``global_connect``
(d9be8ba). This run's route predates that, so its final stage made the
connections.

Sign-off then failed ``structure`` on 443 undriven buffer inputs and 443
ports with fighting drivers. The buffers had been put on a new net at the
port, while the old net, which kept the port's name, moved behind the
buffer, and the netlist writer then merged it with the port. The port now
keeps its net and the cells move behind the buffer (8e19ac6), as the top's
floorplan already did. The engine is being built again from global
placement with that change and with the engine RTL fix of c4016db.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast (ps)
     - Other
   * - tree
     - -15.4
     - +9.1
     - slow 440.1 to 519.6 ps, skew 79.4 ps; 40,325 cells
   * - global route, 20%
     - +0.5
     - +8.0
     - no overflow; 40,447 cells, SLVT 15.3%
   * - detailed route
     -
     -
     - 20,172, 4,303, 3,627 and 195 violations after the four bounded passes
       (20.3, 28.4, 26.7 and 15.1 min, 1 h 31 min in all)
   * - final, extracted
     - -4.1 (TNS -16.1)
     - +5.2
     - slow 421.5 to 504.5 ps, skew 83.0 ps

The route took less than half the 3 h 24 min of ee90855, which ran beside
sign-off and the quad's ECO on the same cores. Of its 195 violations, 111
are M2 end-of-line keep-out and 24 shorts, spread over the block as the
black marks show.

.. image:: route-engine-port-buffers.png

Placed with the port buffers, the engine reads 52.9% in
``make check-utilization`` (5,134.9 um2 of cells and 2,258.3 um2 of SRAMs in
13,980 um2 of core), against 52.4% at ee90855 and the specification's 52%.

Sign-off
--------

``signoff run signoff/vrd_engine.toml -j 6 --record`` (18 minutes):
SIGNOFF FAIL, 17 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause
   * - structure
     - fail
     - the port buffers' nets in the written netlist (above)
   * - design
     - fail
     - the bench reached inside the design for the quads' event ports, in
       its new model of a set racing an acknowledge
   * - bench
     - error
     - ``FIGURE acknowledge_orders after 307 before 10 open 10`` is not one
       name and one number
   * - gatesim
     - fail
     - every run passed on both netlists, so the pending row of the quad
       core fault, fixed at 52344c8, had to go
   * - routing, lvs, drc
     - open
     - the router's 195 violations, 17 shorts, 6 M4 spacing markers
   * - slack
     - open
     - -4.2 ps on 13 of 12,104 endpoints (``ctl_evt_kind[1]`` into the event
       queue)
   * - clocks
     - open
     - clock-pin slew 80.6 ps against 60 ps on 39 pins at the typical
       corner; port skew passes
   * - electrical
     - open
     - slew 0.357 ns against 0.32 ns on 22 pins; every port meets a buffer

Mutants pass (five survivors noted, among them ``ctl_axi_error[0]`` inverted
in the busy flag), and coverage, equivalence, crossings, power, IR and the
SDC checks pass. The figures are in ``runs/signoff.csv``.

Not checked here: the engine built with the fixed port buffers and the
engine RTL of c4016db, which is the next run.
