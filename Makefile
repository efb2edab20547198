# Admiralty-RD implementation flow
# ORFS runs synthesis; the project's own OpenROAD stages take each level from
# the netlist to GDS. Every stage writes build/vrd_LEVEL/NAME, or
# build/final/vrd_LEVEL/NAME with REVISION=final, and reruns only when the
# content of its inputs changes (flow/stage.sh).

# Threads of each job. The OpenROAD stages run at a fixed count per level,
# since the detailed router's result depends on it: eight for every level.
# The engine's stages to global route ran on four (commit 02ff377).
THREADS ?= 4
FLOW_THREADS_quad ?= 8
FLOW_THREADS_engine ?= 8
FLOW_THREADS_cluster ?= 8
# Global placement may take a count of its own (GPL_THREADS_LEVEL, as CI
# does for the quad). The quad's 3_gpl.odb came out byte for byte the same
# on 8 and 14 threads.
# Last pass of the detailed router at every level (-droute_end_iter), its
# passes numbered from 0. The router stops at the first pass that leaves no
# violation; 30 passes at most. The first full pass to GDS ran four bounded
# passes (3) and stopped at 54 to 243 violations at every level.
ROUTE_ITERATIONS ?= 29
# The ECO stage on the routed database (flow/eco.tcl): its rounds, each
# ending with the router (last pass ECO_ROUTE_ITERATIONS), and the levels
# whose final stage reads its database instead of the detailed route's.
# The top takes it for its region gate's tree, which left a leaf net of
# 272 um (360 ps of slew at its far clock pin). The quad takes it since
# 9e45c3f: three rounds met setup and hold and cleared its clock-pin and
# data slew misses (run record quad-eco); an earlier attempt, whose
# extraction dropped the router's patches, had left zero-length wires.
ECO_ROUTE_ITERATIONS ?= 10
ECO_ROUNDS ?= 3
# The quad's ECO stage swaps Vt only and routes nothing (flow/eco.tcl, swap
# mode): the rounds' router stalled on its routed database of e2fb9c4. The
# final engine takes the swap mode too, since it routed clean but 74.5 ps
# short of setup (run record final-engine-repaired); the base engine met
# setup without it.
ECO_MODE_quad := swap
ECO_MODE_engine := swap
# Paths a failing endpoint gives each pass of the swap mode. The final
# quad's worst endpoints sit behind the 256 read bits of a line SRAM, and
# with one path each, thirty passes of 1,341 swaps left four RVT cells on
# the path that was worst at the end (-17.1 ps, quad of 6ee057d).
ECO_SWAP_PATHS_quad := 8
# The quad's tree stage puts register clock pins over this distance (um)
# from their buffer on copies of it, after the tree is built and repaired
# (flow/clock_far_sinks.tcl); the other levels' tree stage is unchanged by
# it. Pins 58 and
# 79 um from theirs read 61.6 and 60.8 ps at the typical corner on the
# routed quads of 6ee057d, against 60 ps.
CTS_FAR_SINK_quad := 35
# The top's rounds buffer partition outputs whose net reads over this slew
# (ps, slow corner) beside the partition's pin (flow/eco.tcl): one such net
# read 337.7 ps against 320 ps on the top of 6ee057d.
ECO_BLOCK_OUTPUT_SLEW_cluster := 300
ECO_LEVELS ?= cluster quad $(if $(revision_define),engine)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin; without it flops map to DFFHQN, whose twin is SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all quad engine cluster synth check images placed-views grt-views cts-views power-sources model compare-revisions compare-test signoff signoff-level bench bench-misses bench-cases bench-quad bench-seeds engine-sgi clean ci FORCE
all: quad engine cluster

# Revision: base, or final with the virtual SGIs. The define that it sets is
# read in one place, rtl/vrd_pkg.sv, and reaches synthesis and the bench.
REVISION ?= base
ifneq ($(filter-out base final,$(REVISION)),)
$(error REVISION is base or final, not $(REVISION))
endif
revision_define := $(if $(filter final,$(REVISION)),VRD_REVISION_FINAL)
verilator_define := $(if $(revision_define),+define+$(revision_define))

# The final revision builds under build/final and signs off with the
# configurations named -final. The base keeps build/ as it was, because every
# stage's stamp holds its paths and command line, and a base stage given
# another one would run again.
home := build$(if $(revision_define),/final)
revision_suffix := $(if $(revision_define),-final)
signoff_config = signoff/vrd_$(1)$(revision_suffix).toml

# Settings of the final revision alone, given on the command line so that
# the base's stages keep their stamps. The final engine missed setup by
# 86 ps at 62% in the base outline with weak cells on long wires (run
# record final-placed), so its setup repair may take SLVT cells, as the
# quad's does.
final_settings_engine := REPAIR_SETUP_SLVT=1
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(home)/vrd_$(1) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(or $(2),$(FLOW_THREADS_$(1))) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(revision_define),VERILOG_DEFINES=-D$(revision_define) $(final_settings_$(1)))
stage = flow/stage.sh $@ '$(2)' $(call orfs,$(1),$(4)) run RUN_SCRIPT=$(CURDIR)/$(3) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $@))

# Sources by level
rtl_common := rtl/vrd_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
rtl_quad := $(rtl_common) $(sort $(wildcard rtl/quad/*.sv))
rtl_engine := $(rtl_common) $(sort $(wildcard rtl/engine/*.sv))
rtl_cluster := $(rtl_common) $(sort $(wildcard rtl/quad/*.sv rtl/engine/*.sv rtl/cluster/*.sv))
synth_settings = flow/asap7.mk flow/$(1)/config.mk constraints/vrd_$(1).sdc flow/libraries.tcl
settings = $(synth_settings) flow/constraints.tcl

# Partition views for the top: the flow reads the slow and fast ones, and
# sign-off the typical one too. They come from the routed partitions, or
# with VIEWS=placed from the placed ones (build/placed), for an early top.
VIEWS ?= routed
# VIEWS=grt takes them from the globally routed partitions (build/grt), for
# a top that starts while the partitions are in detailed routing, and
# VIEWS=cts from their clock tree stage (build/cts), to judge the clock
# distribution across the hierarchy before routing.
views_home := $(if $(filter placed grt cts,$(VIEWS)),$(home)/$(VIEWS),$(home))
views = $(views_home)/vrd_$(1)/vrd_$(1).lef $(views_home)/vrd_$(1)/vrd_$(1)_slow.lib $(views_home)/vrd_$(1)/vrd_$(1)_fast.lib
top_views := $(call views,quad) $(call views,engine)
typical_views := $(views_home)/vrd_quad/vrd_quad_typical.lib $(views_home)/vrd_engine/vrd_engine_typical.lib
hand_off = $(home)/vrd_$(1)/vrd_$(1).v $(home)/vrd_$(1)/vrd_$(1).sdc \
  $(foreach corner,slow typical fast,$(home)/vrd_$(1)/vrd_$(1)_$(corner).spef)
partition_gds := $(home)/vrd_quad/6_final.gds $(home)/vrd_engine/6_final.gds

# The top's tree takes each partition's measured insertion delay
partition_clocks := $(if $(filter placed grt cts,$(VIEWS)),,$(home)/vrd_quad/reports/6_final_clock.rpt \
  $(home)/vrd_engine/reports/6_final_clock.rpt)
top_orfs := $(if $(filter placed grt cts,$(VIEWS)),VIEWS_HOME=$(CURDIR)/$(home)/$(VIEWS),$(if $(revision_define),VIEWS_HOME=$(CURDIR)/$(home)))
# flow/cluster/config.mk names the base partitions' GDS, and editing it would
# rebuild the base top, so the final top is given its own on the command line.
top_orfs += $(if $(revision_define),ADDITIONAL_GDS='$(addprefix $(CURDIR)/,$(partition_gds))')

define level
$(1): $(home)/vrd_$(1)/6_final.gds $(if $(filter cluster,$(1)),$(typical_views),$(call views,$(1)) \
  $(views_home)/vrd_$(1)/vrd_$(1)_typical.lib $(call hand_off,$(1)))

$(home)/vrd_$(1)/1_synth.v: FORCE
	@mkdir -p $(home)/vrd_$(1)
	flow/stage.sh $$@ '$$(rtl_$(1)) $(call synth_settings,$(1)) flow/synth.tcl' \
	  sh -c "$(call orfs,$(1)) do-yosys-canonicalize && $(call orfs,$(1)) do-yosys && \
	  cp $(home)/vrd_$(1)/results/asap7/vrd_$(1)/base/1_2_yosys.v $$@"

$(home)/vrd_$(1)/2_floorplan.odb: $(home)/vrd_$(1)/1_synth.v $(if $(filter cluster,$(1)),$(top_views)) FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/$(1)/floorplan.tcl flow/tracks.tcl flow/check_macros.tcl $(if $(filter cluster,$(1)),$(top_views)),flow/$(1)/floorplan.tcl) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/2_pdn.odb: $(home)/vrd_$(1)/2_floorplan.odb FORCE
	$$(call stage,$(1),$$< $(2) flow/check_supply.tcl flow/libraries.tcl,$(2)) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/2_scan.odb: $(home)/vrd_$(1)/2_pdn.odb FORCE
	$$(call stage,$(1),$$< flow/scan_swap.tcl flow/libraries.tcl,flow/scan_swap.tcl) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/3_gpl.odb: $(home)/vrd_$(1)/2_scan.odb FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/global_place.tcl flow/port_buffers.tcl,flow/global_place.tcl,$$(GPL_THREADS_$(1))) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/3_stitch.odb: $(home)/vrd_$(1)/3_gpl.odb FORCE
	$$(call stage,$(1),$$< flow/scan_stitch.tcl flow/libraries.tcl,flow/scan_stitch.tcl) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/3_dpl.odb: $(home)/vrd_$(1)/3_stitch.odb FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/detail_place.tcl flow/procs.tcl,flow/detail_place.tcl) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/4_cts.odb: $(home)/vrd_$(1)/3_dpl.odb $(if $(filter cluster,$(1)),$(partition_clocks)) FORCE
ifeq ($(CTS_FAR_SINK_$(1)),)
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/clock_tree.tcl flow/clock_gates.tcl flow/procs.tcl $(if $(filter cluster,$(1)),$(top_views) $(partition_clocks)),flow/clock_tree.tcl) $(if $(filter cluster,$(1)),$(top_orfs))
else
	flow/stage.sh $$@ '$$< $(call settings,$(1)) flow/clock_tree.tcl flow/clock_gates.tcl flow/procs.tcl flow/clock_far_sinks.tcl flow/clock_split.tcl' \
	  sh -c "$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_cts && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/clock_far_sinks.tcl RUN_LOG_NAME_STEM=4_cts_far CTS_FAR_SINK=$(CTS_FAR_SINK_$(1))"
endif

$(home)/vrd_$(1)/5_grt.odb: $(home)/vrd_$(1)/4_cts.odb FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/global_route.tcl flow/procs.tcl,flow/global_route.tcl) $(if $(filter cluster,$(1)),$(top_orfs))

$(home)/vrd_$(1)/5_route.odb: $(home)/vrd_$(1)/5_grt.odb FORCE
	$$(call stage,$(1),$$< flow/libraries.tcl flow/detail_route.tcl,flow/detail_route.tcl) $(if $(filter cluster,$(1)),$(top_orfs)) \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(home)/vrd_$(1)/5_eco.odb: $(home)/vrd_$(1)/5_route.odb FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/eco.tcl flow/swap_vt.tcl flow/clock_split.tcl flow/procs.tcl,flow/eco.tcl) $(if $(filter cluster,$(1)),$(top_orfs)) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUNDS=$(ECO_ROUNDS) $$(if $$(ECO_MODE_$(1)),ECO_MODE=$$(ECO_MODE_$(1))) \
	  $$(if $$(ECO_SWAP_PATHS_$(1)),ECO_SWAP_PATHS=$$(ECO_SWAP_PATHS_$(1))) \
	  $$(if $$(ECO_BLOCK_OUTPUT_SLEW_$(1)),ECO_BLOCK_OUTPUT_SLEW=$$(ECO_BLOCK_OUTPUT_SLEW_$(1)))

$(home)/vrd_$(1)/6_final.odb: $(home)/vrd_$(1)/$(if $(filter $(1),$(ECO_LEVELS)),5_eco,5_route).odb FORCE
	$$(call stage,$(1),$$< $(call settings,$(1)) flow/final.tcl flow/procs.tcl flow/hierarchy.tcl flow/check_supply.tcl,flow/final.tcl) $(if $(filter cluster,$(1)),$(top_orfs)) \
	  $(if $(filter $(1),$(ECO_LEVELS)),FINAL_SOURCE=5_eco)

# GDS by ORFS's own stream-out: klayout merges the cells' and macros' GDS
# (the partitions' at the top) into the DEF of the final stage.
$(home)/vrd_$(1)/6_final.gds: $(home)/vrd_$(1)/6_final.odb $(if $(filter cluster,$(1)),$(partition_gds)) FORCE
	flow/stage.sh $$@ '$$< $(home)/vrd_$(1)/6_final.def $(if $(filter cluster,$(1)),$(partition_gds))' \
	  $(call orfs,$(1)) $(if $(filter cluster,$(1)),$(top_orfs)) RESULTS_DIR=$(CURDIR)/$(home)/vrd_$(1) do-gds
endef

$(eval $(call level,quad,flow/pdn.tcl))
$(eval $(call level,engine,flow/pdn.tcl))
$(eval $(call level,cluster,flow/cluster/pdn.tcl))

synth: $(home)/vrd_quad/1_synth.v $(home)/vrd_engine/1_synth.v $(home)/vrd_cluster/1_synth.v

# Views of the routed partitions, a session each, and of the placed ones
# under build/placed
define views_rules
$(home)/vrd_$(1)/vrd_$(1).lef: $(home)/vrd_$(1)/6_final.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl,flow/abstract.tcl) VIEW=lef

$(home)/vrd_$(1)/vrd_$(1).v: $(home)/vrd_$(1)/6_final.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl,flow/abstract.tcl) VIEW=netlist

$(home)/vrd_$(1)/vrd_$(1).sdc: $(home)/vrd_$(1)/6_final.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl $(call settings,$(1)),flow/abstract.tcl) VIEW=sdc

$(home)/vrd_$(1)/vrd_$(1)_%.lib: $(home)/vrd_$(1)/6_final.odb FORCE
	$$(call stage,$(1),$$< $(home)/vrd_$(1)/6_final.spef $(home)/vrd_$(1)/reports/6_final_clock.rpt flow/abstract.tcl $(call settings,$(1)),flow/abstract.tcl) VIEW=$$*

# The final stage writes the clock report beside its database
$(home)/vrd_$(1)/reports/6_final_clock.rpt: $(home)/vrd_$(1)/6_final.odb ;

# ASAP7 has one set of extraction rules, so each corner's SPEF is a link to
# the one extraction of the final stage.
$(home)/vrd_$(1)/vrd_$(1)_%.spef: $(home)/vrd_$(1)/6_final.odb
	ln -sf 6_final.spef $$@

$(home)/placed/vrd_$(1)/vrd_$(1).lef: $(home)/vrd_$(1)/3_dpl.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl,flow/abstract.tcl) VIEW=lef VIEW_STAGE=3_dpl VIEW_DIR=$(CURDIR)/$(home)/placed/vrd_$(1)

$(home)/placed/vrd_$(1)/vrd_$(1)_%.lib: $(home)/vrd_$(1)/3_dpl.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl $(call settings,$(1)),flow/abstract.tcl) VIEW=$$* VIEW_STAGE=3_dpl \
	  VIEW_DIR=$(CURDIR)/$(home)/placed/vrd_$(1)

$(home)/grt/vrd_$(1)/vrd_$(1).lef: $(home)/vrd_$(1)/5_grt.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl,flow/abstract.tcl) VIEW=lef VIEW_STAGE=5_grt VIEW_DIR=$(CURDIR)/$(home)/grt/vrd_$(1)

$(home)/grt/vrd_$(1)/vrd_$(1)_%.lib: $(home)/vrd_$(1)/5_grt.odb FORCE
	$$(call stage,$(1),$$< $(home)/vrd_$(1)/reports/5_grt_clock.rpt flow/abstract.tcl $(call settings,$(1)),flow/abstract.tcl) VIEW=$$* VIEW_STAGE=5_grt \
	  VIEW_DIR=$(CURDIR)/$(home)/grt/vrd_$(1)

$(home)/cts/vrd_$(1)/vrd_$(1).lef: $(home)/vrd_$(1)/4_cts.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl,flow/abstract.tcl) VIEW=lef VIEW_STAGE=4_cts VIEW_DIR=$(CURDIR)/$(home)/cts/vrd_$(1)

$(home)/cts/vrd_$(1)/vrd_$(1)_%.lib: $(home)/vrd_$(1)/4_cts.odb FORCE
	$$(call stage,$(1),$$< flow/abstract.tcl $(call settings,$(1)),flow/abstract.tcl) VIEW=$$* VIEW_STAGE=4_cts \
	  VIEW_DIR=$(CURDIR)/$(home)/cts/vrd_$(1)
endef

$(eval $(call views_rules,quad))
$(eval $(call views_rules,engine))

placed-views: $(foreach level,quad engine,$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(home)/placed/vrd_$(level)/vrd_$(level)$(view)))
grt-views: $(foreach level,quad engine,$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(home)/grt/vrd_$(level)/vrd_$(level)$(view)))
cts-views: $(foreach level,quad engine,$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(home)/cts/vrd_$(level)/vrd_$(level)$(view)))

# Floorplan and scan targets of the placed partitions
check: $(home)/vrd_quad/3_dpl.odb $(home)/vrd_engine/3_dpl.odb
	$(call orfs,quad) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(call orfs,engine) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Package bumps of the top's sign-off configuration, from its M9 straps
power-sources: $(home)/vrd_cluster/2_pdn.odb
	$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/power_sources.tcl RUN_LOG_NAME_STEM=power_sources$(if $(revision_define), \
	  SOURCES_CONFIG=$(call signoff_config,cluster))

# Pictures of the placed levels for the run records
images: $(foreach level,quad engine cluster,runs/vrd_$(level)$(revision_suffix).png)

runs/vrd_%$(revision_suffix).png: $(home)/vrd_%/3_dpl.odb FORCE
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture$(if $(revision_define), \
	  PICTURE=vrd_$*$(revision_suffix))

model:
	$(MAKE) -C model

# Placed DEFs of both revisions, every level: die, pins and, at the top, the
# partitions' placement must be equal (build/final/compare). The flow is
# never started from here.
COMPARE_STAGE ?= 3_dpl
COMPARE_LEVELS ?= quad engine cluster

compare-revisions:
	COMPARE_STAGE=$(COMPARE_STAGE) COMPARE_LEVELS="$(COMPARE_LEVELS)" scripts/compare_revisions.sh

# Sign-off of both revisions from a clean checkout: every level to GDS and
# hand-off views, signoff run on each level's configuration (the partitions
# first, whose runs the top's levels check reads), the project's checks on
# sign-off's netlists, then the revision comparison. The steps run one after
# another with -k, so each runs whatever failed before it, and the target
# fails at the end if any step did. SIGNOFF_JOBS is the flow's job count.
SIGNOFF_JOBS ?= 2
SIGNOFF_STEPS := $(foreach revision,base final,flow-$(revision) \
  $(foreach level,quad engine cluster,signoff-$(level)-$(revision)) checks-$(revision)) compare-revisions

signoff:
	$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_STEPS)

flow-%: FORCE
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k REVISION=$* all

signoff-%: FORCE
	$(MAKE) --no-print-directory REVISION=$(lastword $(subst -, ,$*)) signoff-level LEVEL=$(firstword $(subst -, ,$*))

signoff-level:
	signoff run $(call signoff_config,$(LEVEL)) --out $(home)/signoff/vrd_$(LEVEL)

checks-%: FORCE
	$(MAKE) --no-print-directory -k REVISION=$* checks NETLIST_SOURCE=signoff

# The comparison against copies of a DEF with one pin moved and cut short
COMPARE_DEF ?= tests/compare/vrd_cluster.def

compare-test:
	scripts/compare_defs_test.sh $(COMPARE_DEF)

# Continuous integration (.ci/run)
# The design descriptions against their generator, then side by side: the
# quad's flow through detailed placement with its early and floorplan checks,
# signoff's early checks of the engine and the top, the bench checks of every
# level, and the mutants and coverage at the top. Each signoff run has its
# own folder.
CI := $(home)/ci
CI_JOBS ?= 10
# The quad's global placement runs on 14 threads in CI, where it took 697
# to 754 s against 801 s on eight. Detailed placement stays on the flow's
# eight: its timing repair took 461 to 563 s on eight threads and 532 s on
# 14, which shows no gain beside the spread from the machine's load.
CI_GPL_THREADS ?= 14
CI_BENCH := lock,design,bench
# The top's bench is the only one and its RTL holds every module, so the
# mutants and the coverage are measured there. Coverage is a run of its
# own, so that it does not wait for the mutants.
CI_TOP := $(CI_BENCH),mutants
# The quad's chain from synthesis to detailed placement is the longest, and
# most of it runs on one thread. The bench checks and the mutants start as
# many processes as there are cores, so they run at lower priority and the
# chain keeps its core.
CI_NICE := nice -n 10
# A level's early checks read its placed database as it stands if there is
# one, else its synthesised netlist, which is made first.
early_database = $(or $(wildcard $(home)/vrd_$(1)/3_dpl.odb),$(home)/vrd_$(1)/1_synth.v)
# Without a placed top there may be no partition views, so the top then takes
# its partitions' ports from the RTL.
early_views = $(if $(filter cluster,$(1)),$(if $(wildcard $(home)/vrd_$(1)/3_dpl.odb),,-D views=rtl))

# The quad's targets come first, so that its synthesis starts at once
ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	python3 designs/generate.py
	git diff --exit-code design.json designs/
	$(MAKE) --no-print-directory -j$(CI_JOBS) GPL_THREADS_quad=$(CI_GPL_THREADS) ci-quad ci-early-quad ci-early-engine ci-early-cluster \
	  ci-bench-cluster ci-coverage ci-bench-quad ci-bench-engine ci-directed

# The base revision's directed runs are sign-off's second bench at the top
# (ci-bench-cluster); the final revision's run here, with its twelve
ci-directed: FORCE
	$(CI_NICE) $(MAKE) --no-print-directory bench REVISION=final BENCH_DIR=$(abspath $(CI))/bench-final THREADS=2

ci-bench-%: FORCE
	$(CI_NICE) signoff run $(call signoff_config,$*) --only $(CI_BENCH) --out $(CI)/$*

ci-bench-cluster: FORCE
	$(CI_NICE) signoff run $(call signoff_config,cluster) --only $(CI_TOP) --out $(CI)/cluster

ci-coverage: FORCE
	$(CI_NICE) signoff run $(call signoff_config,cluster) --only coverage --out $(CI)/cluster.coverage

# The quad's early checks read its global placement, beside the stages after it
ci-early-quad: $(home)/vrd_quad/3_gpl.odb FORCE
	signoff run $(call signoff_config,quad) --early $(home)/vrd_quad/3_gpl.odb --out $(CI)/vrd_quad.early

# The floorplan check reads legal positions (halos, tap distance), so the
# quad goes on from global placement to detailed placement first
ci-quad: $(home)/vrd_quad/3_dpl.odb FORCE
	$(call orfs,quad) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CURDIR)/$(home)/vrd_quad/3_dpl.odb

ci-early-%: FORCE
	$(if $(wildcard $(home)/vrd_$*/3_dpl.odb),,$(MAKE) --no-print-directory $(home)/vrd_$*/1_synth.v)
	signoff run $(call signoff_config,$*) --early $(call early_database,$*) $(call early_views,$*) \
	  --out $(CI)/vrd_$*.early

# Top-level testbench, every run, with the seed that signoff's bench check uses.
# BENCH_RTL and BENCH_DIR let an older RTL tree be built beside the current one.
BENCH_RTL ?= rtl
BENCH_DIR ?= $(home)/bench
BENCH_FILES := $(BENCH_RTL)/vrd_pkg.sv $(sort $(wildcard $(BENCH_RTL)/lib/*.sv $(BENCH_RTL)/quad/*.sv \
  $(BENCH_RTL)/engine/*.sv $(BENCH_RTL)/cluster/*.sv)) \
  $(sort $(wildcard tb/models/*.sv)) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := workload idle reset_mesh reset_ring redecide switch_context switch_race \
  "switch_latency +latency=0" "switch_latency +latency=100" backpressure core_rate range \
  memory_order switch_behind_merge reset_entry request_stream group_enable_scan no_vpe_offer \
  crossed_reoffer crossed_ack_quad ack_bound_busy ack_mask_scan ack_repeat ack_repeat_crossed $(if $(revision_define),save_order doorbell_once) \
  $(foreach quad,0 2 3,"ack_bound_busy +quad=$(quad)") $(foreach quad,0 2,"crossed_ack_quad +quad=$(quad)") \
  $(foreach quad,0 1 2 3,"crossed_reoffer +quad=$(quad)")
# Runs that fail on this RTL, kept as listed misses (README, Open): the
# bench and CI leave them out, and make bench-misses runs them.
BENCH_MISSES :=
bench_build = mkdir -p $(BENCH_DIR) && TMPDIR=/tmp verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module vrd_cluster_tb \
  --Mdir $(BENCH_DIR) -o vrd_cluster_tb $(verilator_define) $(BENCH_FILES)

bench:
	$(bench_build)
	@failed=0; runs=0; for run in $(BENCH_RUNS); do \
	  runs=$$((runs + 1)); \
	  $(BENCH_DIR)/vrd_cluster_tb +verilator+seed+1 +test=$$run +period_ns=1.111 > $(BENCH_DIR)/$$(echo $$run | tr ' +=' '___').log 2>&1; \
	  result=$$(grep '^BENCH' $(BENCH_DIR)/$$(echo $$run | tr ' +=' '___').log | tail -n 1); \
	  echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $$runs runs failed"; test $$failed -eq 0

bench-misses:
	$(MAKE) --no-print-directory bench BENCH_RUNS='$(BENCH_MISSES)'

# The quad on its own bench, an extra bench of the quad's sign-off
QUAD_BENCH_DIR ?= $(home)/bench-quad
QUAD_BENCH_RUNS := 0 1

bench-quad:
	TMPDIR=/tmp verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module vrd_quad_tb \
	  --Mdir $(QUAD_BENCH_DIR) -o vrd_quad_tb $(verilator_define) $(BENCH_RTL)/vrd_pkg.sv $(sort $(wildcard $(BENCH_RTL)/lib/*.sv \
	  $(BENCH_RTL)/quad/*.sv tb/models/*.sv)) tb/quad/vrd_quad_tb.sv
	@failed=0; for id in $(QUAD_BENCH_RUNS); do \
	  $(QUAD_BENCH_DIR)/vrd_quad_tb +verilator+seed+1 +test=queue +quad_id=$$id +period_ns=1.111 > $(QUAD_BENCH_DIR)/quad_id_$$id.log 2>&1; \
	  result=$$(grep '^BENCH' $(QUAD_BENCH_DIR)/quad_id_$$id.log | tail -n 1); \
	  echo "quad_id=$$id: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench-quad: $$failed of 2 runs failed"; test $$failed -eq 0

# Chosen runs over a range of seeds, SEED_JOBS at a time. SEED_KIND=traffic
# sets the bench's traffic seed (+seed=N) under random start 1, and
# SEED_KIND=start sets the simulator's random start (+verilator+seed+N),
# which fills the SRAM models, under the default traffic.
SEED_FIRST ?= 1
SEED_LAST ?= 20
SEED_RUNS ?= workload switch_context switch_race redecide
SEED_KIND ?= traffic
SEED_JOBS ?= 3

# Runs and seeds that once failed, a file each in tests/cases (run, seed
# kind and seed). bench-seeds runs them ahead of its sweep.
BENCH_CASES := $(sort $(wildcard tests/cases/*))

bench-cases:
	$(bench_build)
	scripts/bench_cases.sh $(BENCH_DIR)/vrd_cluster_tb $(BENCH_DIR)/cases $(SEED_JOBS) $(BENCH_CASES)

bench-seeds:
	$(bench_build)
	@failed=0; \
	scripts/bench_cases.sh $(BENCH_DIR)/vrd_cluster_tb $(BENCH_DIR)/cases $(SEED_JOBS) $(BENCH_CASES) || failed=1; \
	scripts/bench_seeds.sh $(BENCH_DIR)/vrd_cluster_tb $(BENCH_DIR)/seeds $(SEED_KIND) \
	  $(SEED_FIRST) $(SEED_LAST) $(SEED_JOBS) $(SEED_RUNS) || failed=1; \
	test $$failed -eq 0

# Directed run of the engine's SGI beat, final revision only
SMOKE_DIR ?= build/engine-sgi

engine-sgi:
	TMPDIR=/tmp verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module vrd_engine_sgi_tb \
	  --Mdir $(SMOKE_DIR) -o vrd_engine_sgi_tb +define+VRD_REVISION_FINAL $(rtl_engine) \
	  $(sort $(wildcard tb/models/*.sv)) tests/engine/vrd_engine_sgi_tb.sv
	$(SMOKE_DIR)/vrd_engine_sgi_tb > $(SMOKE_DIR)/run.log 2>&1; tail -n 20 $(SMOKE_DIR)/run.log
	grep -q '^SMOKE PASS' $(SMOKE_DIR)/run.log

clean:
	rm -rf $(home)/vrd_quad $(home)/vrd_engine $(home)/vrd_cluster

FORCE:

# Own checks of the targets that signoff does not measure
include scripts/checks.mk
