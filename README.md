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

This is the base revision after its second review, on its first pass from
placement to GDS. The RTL, testbench, models and constraints are complete.
Both partitions have been routed, streamed to GDS and signed off in full
at least once, and every miss is a row in `signoff/pending`. Nothing is
signed off. The engine, built again on the frozen RTL in its freeze outline
(run record `engine-frozen`), routed to 131 violations in 1 h 35 min and
ends at SIGNOFF FAIL with 21 checks passed: routing, drc and lvs (the
router's last violations), slack (-8.1 ps on 4 endpoints) and clocks
(clock-pin slew) are open rows. The quad, built again on the frozen RTL
in its freeze outline, reached global route with no overflow at -85.1 ps
setup and -8.0 ps hold (run record `quad-frozen-grt`), its port paths
behind a twelve-buffer delay chain in its tree; it was not routed in detail
this session, and its last routed database and sign-off (17 passed) are
from 4a82b6c. The top was taken on the frozen partitions' globally routed
views through its tree and first global route, which passed with no
overflow and no detours (-261.5 ps before repair, against -3,718 ps on the
old views with the engine's line pins packed). Its repair then stopped in
legalization on a strip port buffer that repair had widened in place,
which `legalize_changed` leaves fixed (run record `top-frozen-views`), so
the top has no detailed route, GDS or sign-off yet.

The RTL changes that the first pass and the bench sweeps called for have
been made: the engine's AXI error count (35e4bdc), the quad core's event
take and pending decision (52344c8), an acknowledge behind a crossed
acknowledge (19531db), and a switch-out that freed a merger entry in the
cycle of its read (c4016db). The RTL is frozen at c4016db: a later change
needs a reason from a sign-off report, a review finding or a failing test.
The outlines that the utilization targets give for the frozen RTL, derived
in `doc/spec.rst` (Outlines for the RTL freeze), are 225.936 x 129.6 um for
the quad, 114.912 x 127.44 um for the engine and 606.336 x 281.472 um
(2.15:1) for the die, and both partitions and the top were built in them.
The figures below name the commits of the runs that made them.

| Item | State |
|---|---|
| Specification, interfaces, review table, model notes | written (`doc/`), with the six second-review cases settled |
| RTL of all three levels, `LINES` = 32 | complete; changed since c47aab0 only by the four fixes above (35e4bdc, 52344c8, 19531db, c4016db) |
| Testbench and reference model | 12 runs in about 29 s, every run passes under signoff's seed (7700eb3); directed checks for the partitions' surviving mutants (run record `mutants-survivors`); AXI errors on R and B together, set-and-acknowledge races ordered from the pins, paired events, `make bench-seeds` for sweeps (see below) |
| Mutants (signoff) | pass at the top in CI (93.3% and 75% at the last recorded draw); engine on the frozen RTL: pass, five survivors noted (`engine-frozen`); quad on the frozen RTL: 25 of 30 (83.3%, under its 85% bar, five survivors that the pins don't show) with the paired-event checks of 7700eb3, control draw passes |
| Coverage (signoff) | 99.5% of lines and 98.8% of branches over the 12 runs (bar 90%) |
| Netlist simulation (signoff gatesim) | engine on the frozen RTL: 24 of 24 on its synthesised and routed netlists (`engine-frozen`); quad: 24 of 24 on its first routed database (bench of 00566b6), not run on the frozen RTL yet |
| Murphi models (`make model`) | both pass on this machine at 884df46 (4 min 45 s in all, pipeline 78 s; `rumur` from Debian); 19 of 21 rule variants give a counterexample, two no longer do |
| Outlines | for the frozen RTL: quad 225.936 x 129.6 um, engine 114.912 x 127.44 um, die 606.336 x 281.472 um (2.15:1), from the placements with port buffers (quad 50.7%, engine 52.9% in the old outlines); before: quad 220.32 x 129.6 um, engine 114.912 x 123.12 um, die 595.104 x 281.472 um with the west strip doubled for the AXI bus (3fc92ff). The top's bump list in `signoff/vrd_cluster.toml` is for the old die and is written again by `make power-sources` once the top has its grid |
| Placement | in the freeze outlines on the frozen RTL (1aeacbd): quad 49.6% and engine 51.1% utilized, engine +30.7 ps with ideal clocks (run record `engine-frozen`); earlier both at 02ff377 (49.5% and 51.6%) |
| Clock trees and global route | on the frozen RTL, no overflow: engine -16.3 ps and +9.6 ps after the tree, -8.3 ps and +6.9 ps after global route (`engine-frozen`); quad -85.7 ps and +2.0 ps after the tree, -85.1 ps and -8.0 ps after global route, port paths at the worst (`quad-frozen-grt`) |
| Detailed route | engine on the frozen RTL in its freeze outline: 20,726, 4,486, 3,746 and 131 violations after its four bounded passes (1 h 35 min on eight threads, `engine-frozen`); quad (global route of 4a82b6c): 25,007, 4,969, 3,977 and 274 after its four (5 h 39 min on seven threads) |
| Quad final, GDS and views | first routed database (4a82b6c): extracted -113.7 ps setup (TNS -60.8 ns) and -0.2 ps hold; tree 425 to 607 ps at the slow corner, skew 182 ps; not yet rebuilt on the frozen RTL |
| Engine final, GDS and views | frozen RTL, freeze outline (1aeacbd): extracted -7.9 ps setup (TNS -10.2 ps) and +0.4 ps hold; tree 433.7 to 534.4 ps at the slow corner, skew 100.7 ps; built by `make engine` (run record `engine-frozen`) |
| ECO stage | `flow/eco.tcl`: port buffers, scan enable tree and repair on a routed block work, but the router after it goes at the pace of a full route (about six hours on the quad), so it is outside the chain to GDS |
| Sign-off | engine on the frozen RTL (16 min): FAIL, 21 passed; routing (131 violations), drc (2 markers), lvs (14 shorts), slack (-8.1 ps on 4 endpoints) and clocks (clock-pin slew 85 ps) open; electrical met and its row removed (run record `engine-frozen`); quad (first routed database, 92 min): FAIL, 17 passed (run record `quad-signoff-first`); see `signoff/pending` |
| Top level | on the frozen partitions' globally routed views, die 606.336 x 281.472 um: placed +2.4 ps (ideal); tree -158.5 ps setup and -90.5 ps hold, its flops at about 1 ns; first global route with no overflow at -261.5 ps before repair, then repair stopped in legalization (DPL-0033, run record `top-frozen-views`); earlier, on the old views, -767.7 ps after global route through detours (`route-engine-spread`) |
| Open | the partitions rebuilt on the frozen RTL in the new outlines (running); top route, GDS and sign-off; flat timing; final revision |

The open items that `signoff` reads are in `signoff/pending`. The bench's
one open goal is the switch time with a merge write of the incoming vPE's
pending beat still in flight: the engine must wait for the write response
before it reads that beat, so the switch can take the write latency plus 60
cycles beyond the read latency (151 against 150 in the `switch_latency` run at
100 cycles).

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
  engine on the frozen RTL 131 (1 h 35 min on eight threads), the quad 274
  at its chain pin bands on its first routed database, before its chain
  pins stood 0.144 um apart. The global route puts M2 and M3 to heavy use
  and M6 to almost none; per-layer adjustments were tried on the engine and
  are not in the flow (run record `route-first-pass`).
- Port buffers are now inserted at global placement in both partitions,
  kept from repair, and the scan enable is buffered at detailed placement;
  the quad's last routed database (4a82b6c) predates both, so its sign-off
  figures for `scan_en` and port buffers are stale. The ECO stage
  (`flow/eco.tcl`) is outside the chain to GDS, since the router after it
  runs at the pace of a full route.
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
- The quad's mutant draw stays under its bar (25 of 30): the five
  survivors left change nothing at the pins as far as probes showed (run
  record `mutants-survivors`), and the engine keeps three such survivors.
- Repair is slow on the quad: its setup repair after the tree gave 3 ps in
  27 minutes before it was bounded, and its hold repair took about an hour.
- An acknowledge that follows an acknowledge of an older offer (one that
  crossed a newer offer) by a few cycles waited behind that one's write and
  rescan, and its offer came 10 cycles after it (`switch_context` at traffic
  seeds 19 and 43). It is now applied in the crossed write's summary stage,
  or in the select cycle of a scan in flight, whose pick is then dropped, so
  one scan covers both. `make bench` and the sweeps of traffic seeds 1 to 60
  and random starts 1 to 20 pass. By reasoning a core alone has its offer 8
  cycles after such an acknowledge, but with three other cores taking the
  grant first it can take 11, which no run has shown. An acknowledge still
  waits through the summary stage of an ordinary event: without that wait
  `workload` at traffic seed 40 lost a pending bit, for a reason not yet
  traced.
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
  credit only for an event in the queue.
- The Murphi pipeline model no longer finds a counterexample for two of its
  rule variants (`SELECT_CHECKS_SUMMARY`, `NO_OFFER_IN_SWITCH`), because the
  per-group keys and the low `cpu_req_ready` make those rules redundant in
  the model. `make -C model counterexamples` fails on them.
- The bench's memory has one latency for reads and writes, so write
  latencies well above the read latency are only covered by the switch
  model and a scratch run.
- In shift mode OpenSTA disables the clock gate's CLK to GCLK arc under
  `scan_en` = 1, so the flow and the project's flat timing see no rising
  clock at the gated flops in that mode. The flow repairs hold only in the
  functional mode.
- Stage stamps follow the content of every script a stage reads, comments
  included. The engine's stages to global route ran with the scripts of
  ee90855 and its route and final with `make -o
  build/vrd_engine/5_route.odb`; the quad's route ran by `flow/stage.sh`
  on its global route of 4a82b6c (placed at density 0.60). Later script
  changes make `make` rebuild both partitions from placement.
- CI: `.ci/run` on a clean clone of d3ced2c with an empty HOME passed in
  2,001 s (33 minutes) on an otherwise idle machine, against an aim of 20
  (2,334 s at 884df46 at low priority beside the engine's route); the
  quad's synthesis and global placement take most of it. CI's quad, placed
  in the freeze outline, meets its floorplan and scan targets.

The bench and coverage figures are from the RTL and bench of 2e97e28 (run
record `verification-second-review`), the mutant figures from the bench of
b71b6f2 (run record `mutants-survivors`); the physical figures are from
02ff377 and the commits named above (run records `outline-placed` and
`partitions-02ff377`), the routed engine's and both partitions' sign-off
runs from run records `route-engine-spread` and `quad-signoff-first`, and
the project's own checks from `make -k checks` at c782a0d. The RTL has
changed since c47aab0 only as listed above.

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
| Top outline | about 2:1 | 595.104 x 281.472 um, 2.11:1 (floorplan on globally routed views, 3fc92ff) | route-first-pass |
| Setup and hold after extraction, engine | met | -7.4 ps setup on 3 endpoints, hold met (signoff, all corners and modes; placement of ee90855) | route-engine-spread |
| Setup and hold after extraction, quad | met | -110.8 ps setup (1,979 endpoints), -89.7 ps output setup, -0.35 ps hold (signoff, first routed database) | quad-signoff-first |
| Engine power | no limit | 7.29 mW on the workload run (signoff power, typical corner) | route-engine-spread |
| Channels | at most 12 um | 12.0 and 11.88 um | outline-placed |
| SLVT share | at most 25% of cells | 16.5% on the routed partitions and the placed top (quad 17.4%, engine 14.7%, top 4.0%; `make check-slvt`) | route-engine-spread |
| Flops behind clock gates | at least 90% | 99.3% (quad 99.3%, engine 99.8%, top 98.0%; `make check-clock-gating`) | route-engine-spread |
| Idle over full-load power | at most 15% | 12.5% at the typical corner (3.84 over 30.8 mW of standard cells, routed partitions and placed top, placement parasitics; `make check-power`) | route-engine-spread |
| Events accepted per cycle | 100% | 100% | verification-second-review |
| Events to one core | one per 4 cycles | 4 cycles | verification-second-review |
| Acknowledge to next offer | at most 9 cycles | 9 at most over the runs | verification-second-review |
| Switch time less read latency | at most 150 cycles | 151 with a merge write in flight, 103 otherwise | verification-second-review |
| Insertion delay and skew | 600 ps and 100 ps, flat | not measured on final netlists: the top had no routed database; on the routed partitions and the placed top (no top tree) `make check-flat-timing` read 3,284 ps and 3,010 ps; each partition alone 438 to 541 ps (engine) and 425 to 607 ps (quad) at the slow corner, the top's flops 440 to 1,126 ps on its tree | route-engine-spread |
| IR drop, DRC, LVS | 3%, clean | IR passes on both partitions (static, ideal supplies at their M6 pins); engine DRC 2 markers of M4.S.1 and 19 LVS shorts; quad DRC markers in 5 rules and 26 LVS shorts (the routers' leftovers) | route-engine-spread, quad-signoff-first |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): the design descriptions against their generator, `signoff run --only lock,design,bench` at every level with the mutants at the top, the quad through detailed placement with its stage checks and floorplan check, and `signoff run --early` at every level |
| `make` | every level from RTL to GDS and hand-off views (`make quad`, `make engine`, `make cluster`); `make placed-views` gives the placed partitions' views for an early top (`VIEWS=placed`) |
| `make build/vrd_LEVEL/5_eco.odb` | the ECO stage on a routed block (`flow/eco.tcl`): port buffers, the scan enable's tree, repair and the router again; outside the chain to GDS, since its router runs at the pace of a full route |
| `make -k checks` | the project's own checks (`scripts/`): utilization, SLVT, clock gating, power, four-state simulation, scan shift, flat timing |
| `make bench` | the top-level testbench under Verilator, all twelve runs |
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
| `model/` | Murphi models of the switch protocol and the per-core SRAM pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items (`pending`) |
| `scripts/` | the project's own checks of the targets that `signoff` does not measure |
| `designs/` | design descriptions of the partitions, and the script that writes them and `design.json` |
| `doc/` | specification, interfaces, constraints, models, review table |
| `runs/` | run table and run records with layout pictures |
