The quad's ECO stage on the routed database
===========================================

The routed quad of ad9ebac ended sign-off OPEN on three misses: setup
-26.0 ps on 91 endpoints (an SRAM's read data through the row
multiplexer's unbuffered 43.4 fF wire, and the pass-through registers'
``east_line_data`` outputs), 11 clock pins at up to 92.3 ps at the typical
corner on leaf nets of the ungated trees, and 2 data pins at 340.9 ps (run
record ``quad-select-copies``). This run takes the quad's final stage from
the ECO stage (``flow/eco.tcl``) instead of the detailed route: ``make -o
build/vrd_quad/5_route.odb build/vrd_quad/6_final.odb ECO_LEVELS="cluster
quad"``, eight threads, on the detailed route of ad9ebac.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow
     - Outcome
   * - 1
     - eco.tcl of 7ccc5d0, two rounds
     - round 1: 13 port buffers sized up, 4 clock nets split (a buffer behind
       the driver for far sinks of mixed nets), 90 cells resized (78 of
       them a Vt swap), 6 hold buffers; routed clean (3,191 violations to 0
       in five passes, 40 min). Round 2 read -6.4 ps and -29.0 ps of hold,
       repaired, routed clean. The stage's last extraction read -0.1 ps and
       -13.1 ps of hold. Its database was never written: eco.tcl was edited
       while the run read it, and the changed text stopped it with "extra
       characters after close-quote" at the last line
   * - 2
     - 9e45c3f's split (copies of the driver on its input net) and three
       rounds
     - round 1 as above but with 9 driver copies; round 2 from -35.7 and
       -32.7 ps, 10 cells resized and 10 hold buffers, routed clean; round 3
       read +0.3 and +1.2 ps, but the 650 clock pins over 55 ps at the slow
       corner on nets of clock gates (which the split leaves, FLW-0451) sent
       it into its edits, and repair_design stopped it with RSZ-0074 on a
       net of the incremental route. Nothing written
   * - 3
     - 9e45c3f (a round stops once nothing fails and the last round split
       no clock net)
     - the same rounds 1 and 2, then ``round 3: nothing fails, no more
       rounds``; stage 3,233 s, router peak 30.5 GB

Results (attempt 3)
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - detailed route (ad9ebac)
     - ECO stage (9e45c3f)
   * - setup, hold (flow, extracted)
     - -26.0 ps (TNS -0.73 ns), +5.5 ps
     - +0.3 ps, +1.2 ps
   * - setup, hold (sign-off, every corner and mode)
     - -26.0 ps, +5.5 ps
     - +0.7 ps, +1.5 ps
   * - clock pins over 60 ps at TT (sign-off)
     - 11, up to 92.3 ps
     - 0
   * - data pins over 320 ps (sign-off)
     - 2, up to 340.9 ps
     - 0
   * - tree, slow corner (final stage)
     - 194.5 to 270.0 ps, skew 75.4 ps
     - 174.8 to 263.3 ps, mean 215.3 ps, skew 88.5 ps
   * - cells, SLVT
     - 65,251, 20.0%
     - 65,309, 20.1%
   * - sign-off power (workload, TT)
     - 10.714 mW
     - 10.933 mW

Sign-off (``signoff run signoff/vrd_quad.toml``) on this database passed
every check but three, which failed only on their pending rows
(``nothing fails under the pending row ... remove the row``), and the record
check on the moved setup slack and power. The rows went and the figures
were recorded in a second run (``--record``); its verdict is in the README.

The margins are thin (0.7 ps of setup, 1.5 ps of hold): the stage repairs
to zero, as its comment says, so that the router's work stays that of an
ECO. A further change that moves the quad's timing reopens it.

.. image:: quad-eco.png

The second run: ``SIGNOFF PASS vrd_quad: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``.
