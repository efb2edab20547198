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


![The whole cluster routed (top of 47cfe53 after its ECO stage, quad of ad9ebac, engine of 35f5cef), 606.336 x 281.472 um: the four quads and the engine drawn with their own contents, SRAMs in red, cells in blue, clock buffers and gates in orange, pins in green](runs/top-routed-cluster.png)

## Status

The RTL was repaired after the first sign-off (commits up to e2fb9c4, run
record `functional-repairs`): nine faults seen at the pins, in the quad, the
engine and the reset path, and the FIFO-word exceptions of the top's SDC.
The quad's acknowledge-to-offer bound was reworked after that (1e92907,
b588dc5, 8ca66a6 and 2f6d2ea), so that crossed, early and repeated
acknowledges and group-enable changes around an acknowledge no longer cost
it a scan, and events that a core's queue holds through a switch reach its
lines before its first scan (e99f1c8). A mask request that changes the
group enables now waits in the link while an acknowledge's scan is past its
tree cycle, and the offer decided meanwhile follows the enables before it
(interface, Offer rules). The engine's RTL is unchanged since e2fb9c4.

Every level was laid out or signed off again on the RTL of 6ee057d. The
base engine, whose database is unchanged, reads `SIGNOFF PASS vrd_engine:
28 passed` (setup +13.5 ps, hold +5.1 ps, run record `engine-rebuilt`), and
the final engine `SIGNOFF PASS vrd_engine-final: 28 passed` (run record
`final-engine-eco`). Both quads were taken again from their tree stage
with far register clock pins on copies of their tree buffer and the ECO
stage's wider swap mode (run record `quad-far-sinks`, flow of aab2c05).
The base quad meets setup (+3.2 ps) and hold (+3.4 ps), its clock pins
are at most 53.6 ps at TT, and its data slew passes: `SIGNOFF PASS
vrd_quad: 28 passed`. The
final quad's clock pins and data slew pass too, but it misses setup by
18.5 ps on a line SRAM's read path whose logic cells are all SLVT, and
hold by 1.6 ps at one flop that a port buffer drives directly:
`SIGNOFF FAIL vrd_quad-final: 26 passed` (clocks failed only on its
pending row, since removed). Both tops were built again on these quads (run record `top-far-sinks`):
the base top meets setup (+6.8 ps) and hold (+2.9 ps) after its ECO
stage's rounds, and reads `SIGNOFF PASS vrd_cluster: 29 passed`. The final top routed clean
and meets setup (+13.8 ps) and hold (+0.1 ps) in the flow after its ECO
rounds, which buffered two quad outputs beside their pins; it was not
signed off. Every miss that `signoff` reads is
a row in `signoff/pending`; the weak points found are in `doc/status.rst`.

Closed:

- The base revision at every level on the current RTL: `SIGNOFF PASS
  vrd_cluster: 29 passed` (run record `top-far-sinks`), `SIGNOFF PASS
  vrd_quad: 28 passed` and `SIGNOFF PASS vrd_engine: 28 passed`.
- The base quad of the current RTL: `SIGNOFF PASS vrd_quad: 28 passed`
  (run record `quad-far-sinks`, 6ee057d on the flow of aab2c05).
- Both engines of the current RTL: `SIGNOFF PASS vrd_engine` (run records
  `engine-repaired`, `engine-rebuilt`, and again on 50ffcef) and `SIGNOFF
  PASS vrd_engine-final` after the ECO stage's Vt swaps (run record
  `final-engine-eco`, on the quads of e99f1c8 and again of 6ee057d).
- The acknowledge-to-offer bound by construction for group-enable changes
  and repeated acknowledges around an acknowledge (8ca66a6, 2f6d2ea):
  `ack_mask_scan`, `ack_repeat` and `ack_repeat_crossed` pass on both
  revisions, at most 9 cycles on four cores.
- The functional repairs: every fault has a bench run that failed on the
  RTL before and passes now (run record `functional-repairs`).
- The quad: SIGNOFF PASS on 9e45c3f, after its final stage took the ECO
  stage's database (three rounds; run record `quad-eco`).
- The engine: SIGNOFF PASS, every check at every corner and mode (setup
  +1.8 ps, hold +6.1 ps, clean routing, DRC and LVS), run record
  `engine-signoff`; the flow of ad9ebac rebuilt its tree stage byte for
  byte and its route to the same sign-off figures.
- Routing, DRC and LVS of both partitions, and the top routed clean
  (29 passes, then the ECO stage's two rounds).
- The top's clock: its groups hang on the ends of the trunk's split, which
  took hold at the quads' `cpu_req_data` inputs from -31.2 to +10.0 ps at
  global route (run record `top-trunk-ends`); routed and extracted, the
  top meets setup (+3.9 ps) and hold (+3.6 ps).
- The quad's select stage (review finding R15): setup from -72.4 to
  -26.0 ps routed, with register copies of the core select, SLVT setup
  repair and bounded leaf clusters.
- The bench at every level: signoff's twelve runs (its limit) under its
  seed, and eighteen directed runs as signoff's second bench of the same
  top (`[[extra_bench]]` in the top's configurations, twenty on the final
  revision), some of them on every quad. `make bench` runs all of them (30
  of 30, and 32 of 32 on the final revision, 7f7536b),
  with the acknowledge-to-offer worst cases of `core_rate`,
  `crossed_ack_quad` and `ack_bound_busy` (at most 9 cycles) and the switch behind a merge
  (`switch_behind_merge`, within 150 cycles beyond the read latency). signoff's bench, mutants and
  coverage pass at the top, and its bench and design checks at the quad and
  the engine, in CI.
- The final revision's RTL, reference model and bench (12 of 12 on both
  revisions, run record `sgi-final-bench`), its review (V1 to V11),
  `make engine-sgi`, its sign-off configurations (lock and design checks
  pass), and the integration notes (`doc/integration.rst`). The final
  quad's SGI best meets setup at placement (+86.7 ps, run record
  `sgi-best-placed`), and the final engine's mutants pass (30 of 30, run
  record `final-engine-mutants`).
- The Murphi models with the SGIs pass, the switch model with the merge
  of the vPE being loaded that writes nothing (run on 099f969's models with
  a 30-minute limit: 7,100,368 and 7,692,474 states). `make -C model
  counterexamples` under the former five-minute limit stopped 22 variants
  at their counterexample and cut two off; run alone with 30 minutes, both
  ended as listed (`SELECT_CHECKS_SUMMARY`, explained in `doc/models.rst`,
  runs to the end without an error). The whole target has not been run
  with the 30-minute limit.

Open (each with its figure below or in `signoff/pending`):

- Sign-off of the final revision on the current RTL (6ee057d, run
  records `quad-far-sinks`, `top-far-sinks`): the final quad's setup
  (-18.5 ps at SS, 5 endpoints, core 3's line SRAM into its `rescan_q`,
  every logic cell on that path SLVT) and hold (-1.6 ps at FF, one flop
  that a port buffer drives directly); the final top, built (+13.8 /
  +0.1 ps in the flow) but not signed off. An ECO step that buffered the
  final quad's long nets and its hold endpoint made setup worse (-42.8 ps
  after the swaps) and is off.
- Mutants pass only with the second benches, and at a release, where
  only a design's own bench counts, they would not. At the top, control 15
  of 20 (75%) and all modules 27 of 30 (90%) with it, 50% and 90% by the
  twelve runs alone; at the quad, all modules 26 of 30 (86.7%) with it and
  76.7% alone (`signoff run ... --only design,bench,mutants`, quad on 42cb3c9
  and top on 50ffcef). The top's five control survivors lie in the ring node's
  link-up, the quad's clean tag lanes and its cores' race, event-hazard
  and acknowledge-age terms; the quad's four in the clean's mismatch
  count, the event and held hazards and one standing-line bit, which its
  bench's author judges equivalent or unobservable at the pins (reasoned,
  not proven).
- The top: `dbl_valid`'s clock gate stands far from its leaf buffer;
  splitting that gate's clock net in the ECO stage (`ECO_GATE_CLOCK_SLEW`)
  made its port skew worse on the top of 4651bc8 (91.8 ps against
  55.6 ps), so no level sets it. Port skew passed on the tops of
  `top-acked` and `top-far-sinks`.
- Flat timing on sign-off's netlists and SPEF of 9e45c3f (`make
  check-flat-timing NETLIST_SOURCE=signoff`): insertion 580.8 ps (met),
  skew 113.6 ps at SS and 118.4 ps at FF against 100 ps, setup -31.3 ps on
  an input path into a quad's link, hold +0.9 ps. Idle power 15.2% against
  15% (`make check-power`, 3.53 of 4.92 mW idle in the clock). The first
  pass read 1,115.9 ps, 314.2 ps and 15.3%.
- The final revision: the final top is built but not signed off
  (`top-far-sinks`); hand-off views and release 1.0 are not built.
- The flow: far clock sinks are put on copies of their buffer in the
  quad's tree stage only (the engines' and the top's tree stages are
  unchanged); port drivers deep in the core are mended by the swap mode
  after the route. The base engine's tree stage, run again at eight
  threads, gave one flop another orientation than its signed-off
  database (`doc/status.rst`).
- Utilization: the engine places at 52.3% against 52% (repair and port
  buffers added since the freeze outline was sized).
- Hand-off views: none of the whole cluster is built (no LEF, Liberty,
  netlist, SDC or SPEF of `vrd_cluster`), and the partitions' SDC views
  cover the func mode alone.
- CI: `.ci/run` passed in 1,336 s on a clean clone of 11caa72 with an
  empty HOME. It was not run on this session's commits, which change the
  flow's stages from the tree on (not reached by CI, which builds the
  quad to detailed placement), run records, `signoff/pending` and
  documents; `make -n ci` parses.

## Targets and measured results

Each row names the run record and commit of its figure. Routed figures
are sign-off's (`signoff run`) or the project's checks (`make -k checks`)
on the final databases and sign-off's netlists of the commit named; tree-stage
figures use placement parasitics and propagated clocks. Setup is read at
the slow corner, hold at the fast one.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Flat insertion delay | at most 600 ps at SS | 580.8 ps on sign-off's netlists and SPEF; 1,115.9 ps on the first pass's | quad-eco and top-routed, 9e45c3f; top-frozen-route, c4016db |
| Flat skew | at most 100 ps | 113.6 ps at SS, 118.4 ps at FF on sign-off's netlists and SPEF (missed); 314.2 ps on the first pass | quad-eco and top-routed, 9e45c3f |
| Flat setup and hold | met | setup -31.3 ps at SS (an input path into a quad's link), hold +0.9 ps at FF, on sign-off's netlists and SPEF | quad-eco and top-routed, 9e45c3f |
| Quad tree | skew at most 40 ps (budget) | routed 187.4 to 295.9 ps from its pin at SS, skew 108.5 ps (missed); final quad 199.6 to 283.5 ps, skew 83.9 ps (the final stage's figures) | quad-far-sinks, 6ee057d |
| Engine tree | skew at most 40 ps (budget) | routed 194.6 to 256.2 ps at SS, skew 61.6 ps (missed) | engine-repaired, e2fb9c4 |
| Top tree | met | own registers 530.1 to 581.5 ps at SS; partitions' pins at 297 (quads) and 303.5 ps (engine); setup -18.3 ps, hold -27.5 ps at FF | base-route-converged, 4304ab6 |
| Idle over full-load power | at most 15% | 15.2% on the final databases (idle 4.92 mW over 32.3 mW, 3.53 mW of it in the clock; `make check-power`), missed; 15.3% on the first pass's | quad-eco and top-routed, 9e45c3f; top-frozen-route |
| Flops behind clock gates | at least 90% | 99.3% on the first pass's final databases (`make check-clock-gating`) | quad-frozen-route, c4016db |
| Clock gates in series | at most one leaf gate below the root | met on every level's synthesised netlist (`make check-clock-depth`) | clock-depth |
| SLVT share | at most 25% of cells | engine 14.9% routed, final engine 14.1% before its ECO swaps; quad 20.4% and final quad 22.2% routed; top 7.1% and final top 8.6% routed | engine-repaired, e2fb9c4; final-engine-eco; quad-far-sinks and top-far-sinks, 6ee057d |
| Utilization | quad 50%, engine 52% | quad 49% placed (the flow's figure, 14,178 um2), final quad 52%; engine 52.3% placed (missed: the repair and port buffers added since the freeze outline took it over 52%) | quad-acked, 6ee057d; engine of 35f5cef |
| Top outline | about 2:1, channels at most 12 um | 606.336 x 281.472 um (2.15:1), channels 12.0 and 11.88 um | top-frozen-route |
| Extracted setup and hold | met | sign-off: engine +13.5 / +5.1 ps, final engine +4.1 / +6.0 ps, quad +3.2 / +3.4 ps, top +6.8 / +2.9 ps; final quad -18.5 ps setup and -1.6 ps hold (missed); final top +13.8 / +0.1 ps in the flow, not signed off | engine-repaired, e2fb9c4; final-engine-eco, e99f1c8; quad-far-sinks and top-far-sinks, 6ee057d |
| Routing, DRC, LVS | clean | engine, final engine, quad, final quad and top clean (0 router violations, drc and lvs pass); final top routed clean, not signed off | engine-rebuilt, final-engine-eco; quad-far-sinks and top-far-sinks, 6ee057d |
| Slew and capacitance | data 320 ps, clock pins 60 ps at TT | met at both engines, both quads and the top (clock pins at most 53.6 ps on the quad, 51.6 ps on the final quad and 51.2 ps on the top at TT; data at most 287.2 ps at SS on the top) | engine-rebuilt, final-engine-eco; quad-far-sinks and top-far-sinks, 6ee057d |
| IR drop | at most 3% | passes at every level of the base revision: top 1.06% (VDD) and 1.26% (VSS), quad 0.33% and 0.28% | top-far-sinks and quad-far-sinks, 6ee057d |
| Events accepted per cycle | 100% | 100% | bench, 0735661 |
| Events to one core | one per 4 cycles | 4 cycles | bench, 0735661 |
| Acknowledge to next offer | at most 9 cycles | 9 at most over the bench's runs (signoff's figure), with `core_rate`, `crossed_ack_quad`, `ack_bound_busy`, `ack_repeat`, `ack_repeat_crossed` and the six phases of `ack_mask_scan` (group changes around acknowledges, 9 on four cores) | `make bench`, 6ee057d |
| Switch time less read latency | at most 150 cycles | 110 at most over signoff's twelve runs; `switch_behind_merge` within 150 at every offset (69 beyond the latency at most, 74 on the final revision) | bench and functional-repairs, e2fb9c4 |
| Final revision size | quad about 55% | quad 73,228 cells placed at 54%, engine 48,859 at 62%, both in the base outlines with equal pins | final-placed, d4d7770 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): the design descriptions against their generator, `signoff run --only lock,design,bench` at every level with the mutants and coverage at the top, `make bench` on the final revision, the quad through detailed placement with its stage checks and floorplan check, and `signoff run --early` at every level |
| `make` | every level of the base revision from RTL to GDS under `build/vrd_LEVEL` (`make quad`, `make engine`, `make cluster`), with the views of the two partitions that the top reads: abstract LEF, Liberty at the slow, typical and fast corners (a session each, func mode), routed netlist, SDC of the func mode alone (written without the SPEF) and one SPEF linked under the three corners' names. No view of `vrd_cluster` itself is built (no LEF, Liberty, netlist, SDC or SPEF of the whole cluster). `make placed-views` gives the placed partitions' views for an early top (`VIEWS=placed`) |
| `make REVISION=final` | the same for the final revision, under `build/final` (stages, views, bench, checks), so the base's folders and records are left as they are; every target above and below takes `REVISION=final` |
| `make signoff` | both revisions from a clean checkout: every level to GDS and views, `signoff run` on each level's configuration (`signoff/vrd_LEVEL.toml` and `vrd_LEVEL-final.toml`, output in `build/signoff` and `build/final/signoff`), `make -k checks` and `make compare-revisions`; it goes on past a failure and fails at the end. It takes hours |
| `make compare-revisions` | the placed DEFs (`3_dpl`, or `COMPARE_STAGE`) of both revisions at every level: die area, every pin's name, layer, position and orientation, and the partitions' placement at the top must be equal; `make compare-test` shows it catch a moved pin |
| `make build/vrd_LEVEL/5_eco.odb` | the ECO stage on a routed block (`flow/eco.tcl`), in the chain to GDS of the levels in `ECO_LEVELS` (`cluster quad`) |
| `make -k checks` | the project's own checks (`scripts/`): utilization, SLVT, clock gating, gate depth, power, four-state simulation, scan shift, flat timing |
| `make bench` | the top-level testbench under Verilator: signoff's twelve runs and the directed runs of its second bench (33); `make bench REVISION=final` on the final revision, with its two SGI runs (35) |
| `make cts-views` | both partitions to the tree stage and their timing views (`build/cts`), for `make build/vrd_cluster/4_cts.odb VIEWS=cts` and `make check-flat-timing CHECK_STAGE=4_cts` |
| `make engine-sgi` | a directed run of the final revision's engine alone through its SGI beat |
| `make bench-misses` | the bench runs that fail on this RTL and stay in as listed misses (none at present) |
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
| `tests/compare/` | a hand-made top-level DEF for `make compare-test` |
| `model/` | Murphi models of the switch protocol and the per-core SRAM pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configuration of each level and revision (`-final`), the specification's limits and the open items (`pending`) |
| `scripts/` | the project's own checks of the targets that `signoff` does not measure |
| `designs/` | design descriptions of the partitions and of the final revision's levels (`-final`, with its define), and the script that writes them and `design.json` |
| `doc/` | specification, interfaces, constraints, integration notes, models, review table |
| `runs/` | run table and run records with layout pictures |
