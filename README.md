# Admiralty-RD: virtual-interrupt redistributor cluster

Admiralty-RD delivers virtual LPIs to sixteen cores of a 128-core server
processor. Events arrive on one port, the router finds the core on which the
target virtual processor (vPE) runs, and that core's line cache (one byte per
vLPI in SRAM) sets the interrupt pending and offers the best eligible one to
the core within a few cycles. Events for vPEs that are not resident are merged
into their pending tables in memory and may ring a doorbell to the vPE's home
core. On a context switch the table engine writes the old vPE's pending bits
back and loads the new vPE's lines over a 256-bit AXI4 port.

The block is built in ASAP7 for the 900 MHz mesh clock (1.111 ns at SS,
0.63 V, 100 C) with a 100 MHz register-ring clock. It is a hierarchy of three
levels: `vrd_cluster` (the top, with the router, residency map, doorbell path
and ring node), `vrd_quad` (placed four times, four cores and five SRAMs each)
and `vrd_engine` (placed once, two SRAMs), 22 SRAMs in all. The specification
is `doc/spec.rst`, and everything seen at the pins and partition ports is in
`doc/interface.rst`.

![The engine routed on spread pins (placement of ee90855), 114.912 x 123.12 um: SRAMs in red, cells in blue, pins in green, the router's 144 remaining violations as black marks, spread over the block](runs/route-engine-spread.png)

## Status

This is the base revision after its second review, at the end of its first
full pass from placement to GDS. The RTL, testbench, models and constraints
are complete, and the RTL is frozen. Every level has a routed database, a
GDS built by `make` and a full sign-off run on the frozen RTL, and every
miss is a row in `signoff/pending`. Nothing is signed off. The engine
(run record `engine-frozen`) ends at SIGNOFF FAIL with 21 checks passed:
routing, drc and lvs (the router's last 131 violations), slack (-8.1 ps on
4 endpoints) and clocks (clock-pin slew) are open. The quad (run record
`quad-frozen-route`) routed in 86 minutes to 243 violations and ends at
SIGNOFF FAIL with 19 passed: routing, lvs, slack (-76.9 ps setup, -2.8 ps
hold), electrical (data slew on 11 pins), clocks (clock-pin slew, port
skew) and mutants (25 of 30 in that run) are open. The top, built on the routed
partitions (run record `top-frozen-route`), routed in 35 minutes to 54
violations, and its first full run ends at SIGNOFF FAIL with 19 passed:
routing, lvs and drc (most at the south die edge's pins), slack (-92.5 ps
setup, -80.0 ps hold at the fast corner), clocks (port skew 118 ps),
electrical (one clock gate's scan enable) and levels (the partitions fail)
are open. Most of the timing misses at every level come from the depth of
the partitions' clock trees (see the weak points below). An ECO stage on
the routed database (`flow/eco.tcl`) now sizes weak port buffers, splits
slow clock leaf nets and repairs on extracted parasitics, but its router
stopped with DRT-1231 on the engine in every run (run record `engine-eco`),
so it is outside the chain to GDS and the engine's figures are those of
`engine-frozen`.

The RTL changes that the first pass and the bench sweeps called for have
been made: the engine's AXI error count (35e4bdc), the quad core's event
take and pending decision (52344c8), an acknowledge behind a crossed
acknowledge (19531db), and a switch-out that freed a merger entry in the
cycle of its read (c4016db). The RTL is frozen at c4016db: a later change
needs a reason from a sign-off report, a review finding or a failing test.
Three such changes have been made since, listed in the specification's
table of changes since the freeze: every register that sat behind two leaf
clock gates now sits behind one, for the clock plan's gating levels
(run record `clock-depth`), the quad's scan grants the oldest acknowledge
first (2dbfc00), and the engine takes a beat with a merger write in flight
from a copy in the staging SRAM (6687397).
The outlines that the utilization targets give for the frozen RTL, derived
in `doc/spec.rst` (Outlines for the RTL freeze), are 225.936 x 129.6 um for
the quad, 114.912 x 127.44 um for the engine and 606.336 x 281.472 um
(2.15:1) for the die, and both partitions and the top were built in them.
The figures below name the commits of the runs that made them.

| Item | State |
|---|---|
| Specification, interfaces, review table, model notes | written (`doc/`), with the six second-review cases settled |
| RTL of all three levels, `LINES` = 32 | complete; changed since c47aab0 only by the four fixes above (35e4bdc, 52344c8, 19531db, c4016db) and, after the freeze, by the clock gates taken out of series (`clock-depth`), 2dbfc00 and 6687397 |
| Testbench and reference model | 12 runs; under signoff's seed every run passes but `core_rate`, which now ends with a directed worst case of acknowledge to next offer that the frozen RTL misses (10 cycles against 9, run record `ack-worst-case`); a bench of the quad alone (`tb/quad/vrd_quad_tb.sv`, an extra bench of the quad's sign-off) checks its event queues at its partition ports (4f1cb14); directed checks for the partitions' surviving mutants (run record `mutants-survivors`); AXI errors on R and B together, set-and-acknowledge races ordered from the pins, paired events, `make bench-seeds` for sweeps (see below) |
| Mutants (signoff) | pass at the top in CI (93.3% and 75% at the last recorded draw); engine on the frozen RTL: pass, five survivors noted (`engine-frozen`); quad on the frozen RTL: 25 of 30 (83.3%, under its 85% bar) with the paired-event checks of 7700eb3, the same in its full run (`quad-frozen-route`); 26 of 30 (86.7%) with the quad's own bench of 4f1cb14, drawn with `core_rate`'s worst-case phase left out, because the check needs every run to pass with no mutant on (`mutants-survivors`); control draw passes; the top's full run passes (`top-frozen-route`) |
| Coverage (signoff) | 99.5% of lines and 98.8% of branches over the 12 runs (bar 90%) |
| Netlist simulation (signoff gatesim) | 24 of 24 at every level on the frozen RTL's synthesised and routed netlists (`engine-frozen`, `quad-frozen-route`, `top-frozen-route`) |
| Murphi models (`make model`) | both pass on this machine at 884df46 (4 min 45 s in all, pipeline 78 s; `rumur` from Debian); at 116c527 both pass again with the same state counts (switch 165 s, pipeline 64 s), and `make -C model counterexamples` passes: 20 of 21 rule variants give a counterexample, and the one left (`SELECT_CHECKS_SUMMARY`) is listed in `doc/models.rst` |
| Outlines | for the frozen RTL: quad 225.936 x 129.6 um, engine 114.912 x 127.44 um, die 606.336 x 281.472 um (2.15:1), from the placements with port buffers (quad 50.7%, engine 52.9% in the old outlines); before: quad 220.32 x 129.6 um, engine 114.912 x 123.12 um, die 595.104 x 281.472 um with the west strip doubled for the AXI bus (3fc92ff). The top's bump list in `signoff/vrd_cluster.toml` is written by `make power-sources` for the frozen die (54b5c98) |
| Placement | in the freeze outlines on the frozen RTL (1aeacbd): quad 49.6% and engine 51.1% utilized, engine +30.7 ps with ideal clocks (run record `engine-frozen`); earlier both at 02ff377 (49.5% and 51.6%) |
| Clock trees and global route | on the frozen RTL, no overflow: engine -16.3 ps and +9.6 ps after the tree, -8.3 ps and +6.9 ps after global route (`engine-frozen`); quad -85.7 ps and +2.0 ps after the tree, -85.1 ps and -8.0 ps after global route, port paths at the worst (`quad-frozen-grt`) |
| Detailed route | four bounded passes at every level on the frozen RTL: engine 20,726, 4,486, 3,746 and 131 violations (1 h 35 min on eight threads, `engine-frozen`); quad 29,613, 6,059, 4,779 and 243 (86 min on eight threads, `quad-frozen-route`); top 4,518, 733, 483 and 54 (35 min on six threads, `top-frozen-route`) |
| Quad final, GDS and views | frozen RTL, freeze outline: extracted -77.2 ps setup (TNS -15.6 ns) and -2.8 ps hold; tree 478.2 to 609.7 ps at the slow corner with the clock port undriven, skew 131.5 ps; 67,523 cells, 53% of the core routed; built by `make quad` (run record `quad-frozen-route`) |
| Engine final, GDS and views | frozen RTL, freeze outline (1aeacbd): extracted -7.9 ps setup (TNS -10.2 ps) and +0.4 ps hold; tree 433.7 to 534.4 ps at the slow corner, skew 100.7 ps; built by `make engine` (run record `engine-frozen`) |
| ECO stage | `flow/eco.tcl` on the routed database, in rounds on extracted parasitics: BUFx2 port buffers with a slow edge become BUFx4f (the engine's worst setup slack -6.4 ps to +1.0 ps in a trial session), clock nets with a pin over 55 ps get their leaf buffer moved to the sinks' centre and copies for far sinks (26 nets on the engine), setup and hold repair, incremental global route and the router, again after DRT-1231. On the engine the router stopped with DRT-1231 on untouched flops in its third pass, three times, at the pace of a full route (run record `engine-eco`); outside the chain to GDS (`ECO_LEVELS` empty) |
| Sign-off | every level on the frozen RTL, all checks: engine FAIL, 21 passed (`engine-frozen`, 16 min); quad FAIL, 19 passed (`quad-frozen-route`, 63 min; its drc and sdc rows removed, the deck and the SDC audit pass); top FAIL, 19 passed (`top-frozen-route`, 90 min, most of it the deck); see `signoff/pending` |
| Project checks on the final databases | `make -k checks NETLIST_SOURCE=signoff`: scan shift through all 12 chains of the whole cluster intact (308 to 3,457 flops, 35,738 in all); utilization, SLVT, clock gating and the four-state simulation pass; power (15.3% against 15%) and flat timing (1,115.9 ps of insertion, -249.3 ps setup) miss |
| Top level | on the routed partitions, die 606.336 x 281.472 um: tree -68.7 ps setup and -106.5 ps hold, mesh_clk 395.5 to 1,048.7 ps; global route with no overflow, -101.3 ps and -84.0 ps after repair; final -92.5 ps and -81.7 ps, GDS 309 MB (`top-frozen-route`); on the globally routed views before it, final -61.5 ps and -34.1 ps (`top-grt-views-route`) |
| Open | the partitions' tree depth (port paths, the top's hold at the quads' inputs, flat insertion, idle clock power); clock wires on the lower metals; the routers' last violations; the engine's ECO run; the final revision's placement and sign-off |

The open items that `signoff` reads are in `signoff/pending`. The bench has
no open goal. The switch with a merge write of the incoming vPE's pending
beat in flight took 151 cycles against 150 in the `switch_latency` run at 100
cycles, because the engine read that beat only after the write response. Every
merger write now leaves a copy of its beat in spare rows of the staging SRAM,
the load takes the beat from there, and the same run measures 89
(`signoff run signoff/vrd_cluster.toml --only bench,goals`: largest switch
110 over the 12 runs, against 150).

Weak points found and not yet closed:

- Port paths bind both partitions after the tree. The port budgets count
  from the mean clock arrival at the registers, and with 500 to 560 ps of
  insertion delay the 5% early and late derates take about 50 ps of every
  port path at the slow corner; registers that the tree clocks 30 to 60 ps
  off the mean lose the rest (engine -15.3 ps after global route, quad
  -27.9 ps after the tree). At the fast corner the trimmed delay chains and
  the gated branches scale differently, and the quad's east-edge
  pass-through registers came out up to 95 ps late against the mean, which
  cost most of its 3,976 hold cells. The cure is a shorter tree, not logic.
- Each partition's own clock tree takes 460 to 620 ps at the slow corner
  behind up to three gating levels, and the top's trunk adds about 300 ps
  to reach the partitions' clock pins, so the top's flops, balanced to the
  partitions' flops, sit at about 920 ps: the flat insertion is about 1 ns
  against the 600 ps target.
- The top's global route is crowded by the line bus. The engine's 256
  `line_data` pins leave 38 um of its 123 um east edge (y = 48.8 to 87.0
  um), and each bit goes to a top flop toward Q0 and one toward Q2, so
  about 512 wires turn in the 12 um channel beside those flops and their
  hold buffers. All 322 congested g-cells of a route without overflow
  iterations lie at x = 120 to 140 um, y = 60 to 80 um; the router clears
  them with detours of hundreds of microns (-3,718 ps before repair,
  -767.7 ps after), and its incremental route after hold repair ran for
  over an hour in maze routing twice (the timing-driven mode, now off,
  re-estimated parasitics in every iteration). The engine's line and
  response pins now spread over its east edge from y = 48.8 um up (cf79843),
  and the top has not been routed on them yet.
- Clock-gate enables that come from input ports with little logic between
  (the quad's link spare gates, `cpu_req_valid` to `u_spare_gate`) miss the
  gating check, since the gate is clocked ahead of the flops behind it.
- Detailed routing is bounded at four passes and leaves violations: the
  engine on the frozen RTL 131 (1 h 35 min on eight threads), the quad 243
  (86 minutes), the top 54 (35 minutes on six threads), most of the top's
  at the south die edge where neighbouring CPU-link pin wires meet each
  other and VSS within 0.3 um of the edge. The global route puts M2 and M3
  to heavy use and M6 to almost none; per-layer adjustments were tried on
  the engine and are not in the flow (run record `route-first-pass`).
- Clock leaf nets are routed like signals: the kit's clock layer range
  (M4 up) reaches only the tree's upper nets, so the engine's slow leaf
  nets ran 58 um on M2 and M3 (46 and 36 ohm/um) while the tree was built
  on an M5 estimate (19 ohm/um), and a leaf buffer of a gated branch can
  stand at one corner of its sinks. That gives the clock-pin slew misses at
  every level, and they show at global route already (263 to 274 engine
  clock pins over 55 ps at the slow corner, run record `engine-eco`), so a
  cure in the tree stage can be judged there.
- The quad's pass-through registers also carry hold cells that repair
  placed on long wires: `west_line_data[93]` reaches `east_line_data[93]`
  through a HB4xp67 driving 8 fF, 203.5 ps at the slow corner.
- Port buffers are inserted at global placement in both partitions as
  BUFx2, kept from repair, so one on a long net stays weak (the engine's
  `axi_awready`, 142 ps of edge); the ECO stage sizes such buffers up. The
  router after the ECO stage runs at the pace of a full route (its first
  pass on the engine took 18 minutes on six threads, 4,424 violations), and
  stopped in its third pass with DRT-1231 on a pin of a cell that no edit
  touched, each time on another cell after the stage had taken the last
  one's wires off; running pin access again before it made 1.6 million
  violations. The cause is not yet shown (run record `engine-eco`).
- The top's tree builder clones the region clock gate after the scan
  enable's buffer tree is built, so the clone's SE pin hangs on a long
  wire (564.5 ps of slew).
- The quad core's event take and pending decision were fixed before the
  freeze. A take compared the best vLPI with the held candidate by a flag
  registered when the event was staged, which an earlier take could leave
  stale by moving the row buffer, and a pending decision had no
  crossed-acknowledge guard, so at random start 2 of `switch_context`
  INTID 8563 replaced the better 8217 and was offered again 3 cycles after
  its acknowledge. The take now compares the row buffer's line in its own
  cycle, and the pending decision waits for a crossed acknowledge. Random
  starts 1 to 20 of `workload`, `switch_context`, `switch_race` and
  `redecide` pass (80 runs, `make bench-seeds SEED_KIND=start`).
- The engine's AXI error count is no longer held in a 3-bit backlog that
  saturated at 7 (35e4bdc): it passes 0 to 2 error responses a cycle to the
  top's counter. The `backpressure` run ends with 12 cycles of SLVERR on R
  and DECERR on B together and reads `AXI_ERRORS` over the ring: 56 of 56
  counted, where the RTL of 35e4bdc~1 counts 51 and fails.
- The quad's mutant draw reaches its bar (26 of 30) only with the quad's
  own bench, which catches survivor 26 at the quad's ports, and only without
  `core_rate`'s worst-case phase. signoff does not count an extra bench at
  a release, where the draw would stand at 25 of 30. Survivors 6 and 28 change no output
  of the quad, and 15 and 23 change nothing at the quad's ports as far as
  probes showed (run record `mutants-survivors`). The engine keeps three
  such survivors.
- Repair is slow on the quad: its setup repair after the tree gave 3 ps in
  27 minutes before it was bounded, and its hold repair took about an hour.
- An acknowledge that follows an acknowledge of an older offer (one that
  crossed a newer offer) by a few cycles waited behind that one's write and
  rescan, and its offer came 10 cycles after it (`switch_context` at traffic
  seeds 19 and 43). It is now applied in the crossed write's summary stage,
  or in the select cycle of a scan in flight, whose pick is then dropped, so
  one scan covers both. An acknowledge still waits through the summary stage
  of an ordinary event: without that wait `workload` at traffic seed 40 lost
  a pending bit, for a reason not yet traced. Such an acknowledge asks for
  the scan two cycles late, and with the grant taken in turn it lost to later
  acknowledges of other cores (`switch_context` at traffic seed 105, 10
  cycles). The scan now grants the oldest request first (2dbfc00), which
  holds the 9 cycles in the worst case tabled in the specification, four
  cores with a crossed acknowledge and an event's summary stage. It does not
  hold by construction when three cores of a quad ask at age 2 in one cycle,
  or behind a crossed acknowledge that also waited for its own core's scan.
  No run has shown either. `make bench-cases` runs the seeds that failed,
  kept in `tests/cases`, and `make bench-seeds` runs them ahead of its sweep.
  On 2dbfc00 with 6687397, `make bench` passes 12 of 12, and traffic seeds 1
  to 120 of `workload`, `switch_context`, `switch_race` and `redecide` pass
  all 480 runs. On c4016db with today's bench, seeds 1 to 180 fail 1 of 720
  (`switch_context` at 105). `workload` at seed 162, which failed in the
  sweep below on an older bench, passes there too and is kept as a case.
  one scan covers both. `make bench` and the sweeps of traffic seeds 1 to 60
  and random starts 1 to 20 pass. A core alone has its offer 8 cycles after
  such an acknowledge, but with three other cores taking the grant first it
  takes 11. An acknowledge still waits through the summary stage of an
  ordinary event: without that wait `workload` at traffic seed 40 lost a
  pending bit, for a reason not yet traced. With three other cores close
  behind, that wait also gives 10 or 11 cycles. `core_rate` now drives both
  cases from the pins on quad 2 (108 trials) and fails at the first late
  trial, 10 cycles; with the limits raised in a scratch build, 48 trials
  were late, 11 cycles at worst (run record `ack-worst-case`). The RTL fix
  is still to come.
- The bench's traffic runs under one seed in CI. `make bench-seeds` runs
  chosen runs over a range of traffic seeds or random starts. At 52344c8,
  traffic seeds 1 to 60 of `workload`, `switch_context`, `switch_race` and
  `redecide` fail 2 of 240 runs, both `switch_context` (seeds 19 and 43)
  with an offer 10 cycles after an acknowledge that came one cycle behind
  an acknowledge of a crossed offer (the case above); random starts 1 to
  20 pass all 80. With the fix above all 240 and all 80 pass. Traffic
  seeds 61 to 180 fail 6 of 480 runs on 52344c8 (five offers 10 or 11
  cycles after an acknowledge, and `workload` at seed 135 with an AXI
  write issued while a write to the same address under another ID was
  outstanding) and 2 of 480 with the fix (`workload` 162 and
  `switch_context` 105, offers 10 cycles after an acknowledge with other
  cores of the quad acknowledging within 3 cycles); random starts 21 to 50
  pass all 120 with the fix. The bench's traffic follows the offers, so a
  seed's run differs between the two RTLs.
- The bench model orders a set pending and an acknowledge of the same vLPI
  from the pins alone. A set reaches a west quad's port 2 cycles after its
  transfer and an east quad's port 3 cycles after it, so an acknowledge
  transferred no later than that lands ahead of the set. The model also
  keeps a bound on when each core takes its events: 16 cycles after the pin
  with an empty queue, at least 4 cycles after the event ahead of it, and
  for an event that met a switch of its core, 16 cycles after the pins show
  the switch's end. An acknowledge at least 2 cycles after that bound finds
  the set on the line, and so does one that follows an offer of a vLPI the
  set raised from a clear line. Any other order is left unsure until an
  offer, a quiet core or the memory image settles it. The 16 and 4 have
  margin over the specification's path and rate, and a scratch bench that still
  tapped the quads' event ports and credits found no take past the bound
  and no order that contradicted the ports, over the 12 runs and traffic
  seeds 2 to 15 of `workload`, `switch_context`, `switch_race` and
  `redecide`. At seed 1 `redecide` gives 307 after, 10 before and 10
  unsure, the same as with the ports. Two checks that needed the ports
  were dropped: events arriving at each quad's port in pin order, and a
  credit only for an event in the queue. The second is back in the quad's
  own bench, at the quad's ports (4f1cb14).
- The Murphi pipeline model cannot show `SELECT_CHECKS_SUMMARY`: its keys
  are exact, and every event write during a scan makes the scan run again,
  so no key is better than its line. The RTL's race compare, the one source
  of such keys, is not modelled. The counterexample target lists the rule
  and requires its variant to pass. `NO_OFFER_IN_SWITCH` now also keeps the
  link ready during a switch when it is off, and gives a counterexample
  again (PL11 in `doc/models.rst`).
- The bench's memory has one latency for reads and writes, so write
  latencies well above the read latency are only covered by the switch
  model and a scratch run.
- In shift mode OpenSTA disables the clock gate's CLK to GCLK arc under
  `scan_en` = 1, so the flow and the project's flat timing see no rising
  clock at the gated flops in that mode. The flow repairs hold only in the
  functional mode.
- Stage stamps follow the content of every script a stage reads, comments
  included. Both partitions were placed, given their trees and globally
  routed with the flow of 1aeacbd; the change to `legalize_changed` in
  b8a64ff (resized FIRM cells, of which the partitions have none) breaks
  those stamps, so the quad's route and final and the top's runs used
  `make -o` on the partitions' databases, as the run records say. `make`
  on this machine would rebuild both partitions from detailed placement.
- CI: `.ci/run` at 0d93381, from an empty build folder with an empty HOME,
  passed in 1,681 s (28 minutes) beside other sessions at a load of 4 to 23 on the
  15 cores, against an aim of 20 minutes (1,756 s at 253f1da under a
  similar load). The quad's chain from synthesis through detailed
  placement takes all of it, mostly global placement (722 s) and the
  timing repair of detailed placement (563 s), which run mostly on one
  thread. Every other check, the top's coverage now among them, finishes
  beside the chain within 15 minutes, so CI can only get shorter with a
  shorter chain. CI's quad, placed in the freeze outline, meets its
  floorplan and scan targets.

The bench and coverage figures are from the RTL and bench of 2e97e28 (run
record `verification-second-review`), the mutant figures from the bench of
b71b6f2 (run record `mutants-survivors`); the physical figures are from
02ff377 and the commits named above (run records `outline-placed` and
`partitions-02ff377`), every level's sign-off
runs from run records `engine-frozen`, `quad-frozen-route` and
`top-frozen-route`, and the project's own checks from `make -k checks
NETLIST_SOURCE=signoff` on the final databases of those records (flat
timing and power with the corner names of 8124ac7). The RTL has changed
since c47aab0 only as listed above.

## Targets and measured results

Figures name the run record in `runs/` that gave them and the commit of the
RTL. Placement and tree figures are the functional mode at the slow corner
(hold at the fast corner) with scan flops, clock gates, 5% OCV (10% on the
typical-only SRAM views) and 30 ps of setup uncertainty; placement is with
ideal clocks, the tree and global route with propagated clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed setup slack, quad | -55 ps or better | -6.3 ps (02ff377) | outline-placed |
| Placed setup slack, engine | -55 ps or better | +26.2 ps (02ff377) | outline-placed |
| Placed setup slack, top | -55 ps or better | +8.9 ps on placed partition views, old outlines (c47aab0) | partitions-c47aab0 |
| Setup and hold after the tree, quad | met | -27.9 ps and -6.5 ps (5aa10c2) | partitions-02ff377 |
| Setup and hold after global route, engine | met | -8.3 ps and +6.9 ps, no overflow at 20% (frozen RTL, 1aeacbd) | engine-frozen |
| Setup and hold after global route, quad | met | -85.1 ps and -8.0 ps, no overflow at 20% (frozen RTL, 1aeacbd); -50.9 ps and -18.2 ps at 4a82b6c | quad-frozen-grt |
| Quad cells | about 22,000 | 57,562 placed, 63,667 with the tree and hold cells | outline-placed, partitions-02ff377 |
| Engine cells | about 20,000 | 34,067 placed, 39,872 after global route | outline-placed, partitions-02ff377 |
| Top cells of its own | about 11,000 | 12,391 placed (c47aab0) | partitions-c47aab0 |
| Quad utilization | 50% | 49.6% as placed in 225.936 x 129.6 um on the frozen RTL (`make check-utilization`, 1aeacbd); 50.7% in the old 220.32 um outline with port buffers | engine-frozen |
| Engine utilization | 52% | 51.1% as placed in 114.912 x 127.44 um on the frozen RTL (`make check-utilization`, 1aeacbd); 52.9% in the old 123.12 um outline with port buffers | engine-frozen |
| Top outline | about 2:1 | 606.336 x 281.472 um, 2.15:1, channels 12.0 and 11.88 um (frozen RTL, floorplan of the top on routed partitions, 9a5e308) | top-frozen-route |
| Setup and hold after extraction, engine | met | -8.1 ps setup on 4 endpoints, hold met (signoff, all corners and modes; frozen RTL, flow of 1aeacbd) | engine-frozen |
| Setup and hold after extraction, quad | met | -76.9 ps setup (891 endpoints), -71.6 ps output setup (212 of 431), -2.8 ps hold on 1 endpoint (signoff, frozen RTL, flow of 1aeacbd) | quad-frozen-route |
| Setup and hold after extraction, top | met | -92.5 ps setup (81 endpoints), -80.0 ps hold at the fast corner (309 endpoints, the quads' core request inputs) (signoff, on the partitions' routed views) | top-frozen-route |
| Engine power | no limit | 7.29 mW on the workload run (signoff power, typical corner) | route-engine-spread |
| Channels | at most 12 um | 12.0 and 11.88 um | outline-placed |
| SLVT share | at most 25% of cells | 16.9% on the final databases (quad 17.7%, engine 16.8%, top 4.1%; `make check-slvt`) | quad-frozen-route, top-frozen-route |
| Flops behind clock gates | at least 90% | 99.3% on the final databases (quad 99.3%, engine 99.8%, top 98.0%; `make check-clock-gating`) | quad-frozen-route, top-frozen-route |
| Clock gates in series | at most one leaf gate below the root or region gate | met on the synthesised netlists of every level (`make check-clock-depth`); on the frozen RTL 58 quad, 662 engine and 144 top flops sat behind two | clock-depth |
| Idle over full-load power | at most 15% | 15.3%, missed, at the typical corner (5.36 over 35.1 mW of standard cells, of the idle 3.98 mW in the clock; sign-off's final netlists and parasitics of all three levels; `make check-power NETLIST_SOURCE=signoff`); 12.5% before on placement parasitics | top-frozen-route |
| Events accepted per cycle | 100% | 100% | verification-second-review |
| Events to one core | one per 4 cycles | 4 cycles | verification-second-review |
| Acknowledge to next offer | at most 9 cycles | 10 at the first late trial of `core_rate`'s worst case, 11 at worst with the limits raised (missed); 9 at most in the other runs | ack-worst-case |
| Switch time less read latency | at most 150 cycles | 89 with a merge write in flight (`switch_latency` at 100 cycles, 6687397), 110 at most over the 12 runs under signoff's seed; 151 before | verification-second-review |
| Insertion delay and skew | 600 ps and 100 ps, flat | 1,115.9 ps and 314.2 ps at the slow corner, missed (sign-off's final netlists and SPEF of all three levels, `make check-flat-timing NETLIST_SOURCE=signoff`; flat setup -249.3 ps, hold -116.4 ps at the fast corner); each partition alone 478 to 610 ps (quad) and 434 to 534 ps (engine) | top-frozen-route |
| IR drop, DRC, LVS | 3%, clean | IR passes at every level (the top with its bumps); DRC: engine 2 markers of M4.S.1, quad clean in the windows drawn, top 2 markers of M4.S.2; LVS shorts from the routers' leftovers: engine 14, quad 37, top 6 | engine-frozen, quad-frozen-route, top-frozen-route |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): the design descriptions against their generator, `signoff run --only lock,design,bench` at every level with the mutants and coverage at the top, the quad through detailed placement with its stage checks and floorplan check, and `signoff run --early` at every level |
| `make` | every level from RTL to GDS and hand-off views (`make quad`, `make engine`, `make cluster`); `make placed-views` gives the placed partitions' views for an early top (`VIEWS=placed`) |
| `make build/vrd_LEVEL/5_eco.odb` | the ECO stage on a routed block (`flow/eco.tcl`); `ECO_LEVELS=engine` puts it in that level's chain to GDS. Its router has not yet finished on the engine (run record `engine-eco`) |
| `make -k checks` | the project's own checks (`scripts/`): utilization, SLVT, clock gating, gate depth, power, four-state simulation, scan shift, flat timing |
| `make bench` | the top-level testbench under Verilator, all twelve runs |
| `make engine-sgi` | a directed run of the final revision's engine alone through its SGI beat |
| `make bench-cases` | the runs and seeds that once failed, a file each in `tests/cases`; `make bench-seeds` runs them ahead of its sweep |
| `make bench-quad` | the quad's own bench (event queues at its partition ports), both quad positions |
| `make model` | the two Murphi models (Debian's `rumur`) |
| `make check` | the floorplan and scan check on both placed partitions |

Tools the project needs, all on the machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
KLayout, Icarus Verilog, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`,
Debian's `rumur` for the models (`apt-get install rumur`),
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run` counts as signed off. Every stage writes
under `build/` and reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vrd_pkg.sv`, `lib/` (SRAM, clock-gate and synchroniser wrappers, asynchronous FIFO), `quad/`, `engine/`, `cluster/` |
| `tb/` | top-level testbench, reference model, simulation models of the macros and the clock-gate cell |
| `tests/cases/` | bench cases that once failed: run, seed kind and seed |
| `model/` | Murphi models of the switch protocol and the per-core SRAM pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items (`pending`) |
| `scripts/` | the project's own checks of the targets that `signoff` does not measure |
| `designs/` | design descriptions of the partitions, and the script that writes them and `design.json` |
| `doc/` | specification, interfaces, constraints, models, review table |
| `runs/` | run table and run records with layout pictures |
