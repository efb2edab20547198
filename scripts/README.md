# Project checks

These scripts measure the targets of the specification that `signoff` does not
judge. Each is a make target in `checks.mk`, writes `build/checks/NAME.txt`
and ends on one line with its figure and `pass` or `MISS`. A check that cannot
run (a missing database, netlist or log, a tool error) exits non-zero and
leaves `NAME: could not run` as its result. `make -k checks` runs them all.
With `REVISION=final` they read the final revision's levels under
`build/final` and write to `build/final/checks` (`CHECK_ROOT`).

| Target | Limit | Reads |
|---|---|---|
| `check-utilization` | quad at most 50%, engine at most 52% | each partition's placed database (3_dpl); the routed one for information |
| `check-slvt` | SLVT at most 25% of cells, per level and in all | every level's database |
| `check-clock-gating` | at least 90% of flops behind a clock gate, per level and in all | every level's database |
| `check-clock-depth` | every register behind at most one leaf gate below its root or region gate | the synthesised netlists (`1_synth.v`) of the three levels |
| `check-power` | standard-cell idle power at most 15% of the workload's | bench activity (Verilator SAIF) on the netlists |
| `check-xprop` | no control output unknown after reset | the synthesised netlists in Icarus |
| `check-scan` | all 12 chains shift intact, lengths as stitched | the stitched databases in Icarus |
| `check-flat-timing` | setup and hold met, mesh clock insertion at most 600 ps and skew at most 100 ps | the netlists and parasitics of every level, linked flat |

## Inputs

`CHECK_STAGE` names the database of every level. Its default, `latest`, takes
each level's `6_final` where it has one and its `3_dpl` otherwise, and every
result line names the stages it read. Power and flat timing read netlists
written from those databases, with placement parasitics. Once sign-off has run in full,
`NETLIST_SOURCE=signoff` takes its own `layout/final.v` and
`parasitics/CORNER.spef` from each level's output folder
(`SIGNOFF_OUT_quad` and so on, `build/signoff/vrd_LEVEL` by default, or
`build/final/signoff/vrd_LEVEL`). No check
depends on a flow target, so none starts a flow run. `CHECK_THREADS` (3) is
the thread count of every tool.

## How each is measured

Utilization uses the floorplan check's definition, which sized both
outlines: standard cells (taps included, fillers and decaps left out) and
SRAMs over the core area. The share of the core outside the SRAMs and their
2 um halos taken by the cells is printed as well.

The SLVT share counts instances of LEF class `CORE` only, so taps, ties,
fillers, decaps and SRAMs are left out. The whole cluster counts each quad four
times.

A flop counts as gated when its clock pin traces back, through buffers and
inverters, to the `GCLK` of an ICG. A partition whose clock pin the top gates
has all its flops gated.

Gate depth reads the synthesised netlists with the kit's slow Liberty files
(for pin directions) through Yosys and traces each flop's, gate's and SRAM's
clock pin through buffers, inverters and gates to a port. The root gate is
`u_root_gate` in the partitions and `u_region_gate` at the top, and any
other gate counts as a leaf gate. The result lists the flops of each level
by the number of gates in front of them, the gated share, and every leaf
gate with gates behind it, and it fails on such a gate, on a clock pin that
reaches no port, and on a gate in front of a partition's clock pin.
`CLOCK_DEPTH_NETLISTS` names other netlists (quad, engine, cluster). On a
synthesis of the frozen RTL (c4016db) the check fails with 58 quad flops
behind `u_clean.u_clean_gate`, 662 engine flops behind the merger's,
switch's and switch FIFO's wrappers and 144 top flops behind the residency
map's (run record `clock-depth`).

Power runs the testbench's `idle` and `workload` tests (seed 1) with the
wrapper `vrd_power_tb.sv`, which writes SAIF. Each test prints its window
(`FIGURE idle_start_ns` and so on), and the window's activity is the
difference of two files stopped at its start and end. Register names survive
synthesis, so each flop's `QN` gets its register's activity, each SRAM output
its own, and each top input its own. OpenSTA propagates the rest. SRAM power
(the `Macro` group) is left out, and the partitions count through their
netlists. At least 95% of the flops must find their register.
`POWER_CORNER=slow` gives the figure at the slow corner, where leakage
dominates idle power.

Icarus 13 does not compile the engine's RTL, so the four-state run uses the
three synthesised netlists with the kit's cell models and SRAM models that
start at X (`sram_models.v`). The testbench resets both domains, loads a vPE
table entry over the ring, and sends an event, a residency request, a mask,
a configure, a set pending and an acknowledge. Every valid and ready at the
pins is checked on every cycle from the reset's release.

The scan simulation keeps only the cells that shifting can depend on, so a
flop's `D` and a clock gate's `ENA` float at X. With `scan_en` at 1 and both
clocks at 10 ns, a pseudo-random pattern goes into every chain. The first known
bit at `scan_out` gives the chain's length, and the next 256 bits must match,
inverted when the length is odd, because every `SDFH` stage inverts. The
lengths must add up to the number of flops and match the stitch logs.

Flat timing runs one OpenSTA session for each mode (`func`, `shift`) and
corner (`slow`, `fast`), links the top with its partitions' netlists and
reads each partition's parasitics with `-path`. Insertion delay is the latest
rising arrival of `mesh_clk` at any register or SRAM clock pin, and skew is
the spread of those late arrivals. A register that the clock reaches without
a rising edge fails the check.

## Revision comparison

`make compare-revisions` is not one of the checks above, since it reads both
revisions. For every level it writes a DEF of each revision's placed
database (`write_def.tcl`) into `build/final/compare` and compares them with
`compare_defs.py`: units, die area, every pin's name, layers and shapes,
position and orientation, and at the top where each partition instance is
placed, with its master and orientation. Every difference is printed, one a
line. A level fails on any difference, and also when a database is missing or
a DEF has a section that cannot be read, so a level that was not compared
never passes. `make compare-test` runs `compare_defs.py` on a DEF against
itself, against a copy with its first pin moved 1 um in x, which must fail,
and against a copy cut in half, which must be refused (`COMPARE_DEF` names
another DEF than `tests/compare/vrd_cluster.def`).

## Known limits

With `scan_en` held at 1, OpenSTA disables the ASAP7 clock gate's
unconditional `CLK` to `GCLK` arc by constant, and the conditional arc that
remains carries only falling edges. Every gated flop then has no rising clock
in `shift` (35,157 of the 35,376 clock pins that `mesh_clk` reaches in the
placed cluster), so the flat check misses in that mode until the constraints
or the library change.

Before the clock trees exist the clocks are propagated through unbuffered
nets, so the flat figures mean nothing. Power on placed netlists has no clock
tree and only placement parasitics. These figures are estimates.

The scan simulation takes about 14 minutes and flat timing about 35 (four
sessions of up to 7.4 GB each, one after the other) for the whole cluster.
