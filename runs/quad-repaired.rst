The quad of the repaired RTL, to global route
=============================================

The quad was built again from synthesis on the RTL of the functional
repairs (e2fb9c4), with the flow unchanged, eight threads a stage (``make
quad``), beside the engine's route and sign-off, the final engine's
placement and the top's bench and mutant runs. Its detailed route started
at 08:15 and had not ended when this record was written, so the routed,
ECO and sign-off figures are not here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +1.9
     - -9.2
     - ideal clocks; 61,816 cells, SLVT 16.0%
   * - tree, before repair
     - -199.6
     - -81.9
     - registers 206.5 to 293.9 ps at SS
   * - tree, after repair
     - -9.1
     - +9.1
     - registers 206.6 to 268.7 ps, skew 62.1 ps; 65,551 cells
   * - global route, after repair
     - -20.2 (TNS -1.58 ns)
     - +10.0
     - no overflow (36.4% usage); 66,017 cells, SLVT 18.2%; 212.4 to
       283.5 ps at SS, skew 71.1 ps

At global route the worst paths end at the east line bus's output ports
(``east_line_data``, 10 of the report's paths), whose registers are clocked
from the line gate at 277.6 ps and whose wires to the east edge take four
placement buffers (450 ps from the flop's output to the pin, against an
output budget of 631 ps). Repair at that stage ended at -16.4 ps on 221
endpoints, the worst at the root gate's enable (``u_root_gate.u_icg/ENA``).
Before the repairs the base quad met setup after its ECO stage with 0.7 ps
to spare (run record ``quad-eco``), so the repaired core's logic costs
about 20 ps at global route, which the route and the ECO stage must win
back.

.. image:: quad-repaired-grt.png
   :width: 450

Not done here: detailed route, the ECO stage, views and sign-off, and the
top on the quad's and engine's new views.
