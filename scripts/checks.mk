# Project checks of the targets that signoff does not measure
# make -k checks runs them all and make check-NAME one. Each writes
# build/checks/NAME.txt (build/final/checks with REVISION=final) and ends on
# a one-line result. CHECK_ROOT is the folder of the revision's levels, and
# every script writes its checks folder there.

# Databases and netlists
# CHECK_STAGE picks the database of every level, and latest takes each
# level's 6_final where it has one, else its 3_dpl. Power and flat timing
# read netlists written from those databases, with placement parasitics,
# until sign-off has run in full. NETLIST_SOURCE=signoff then takes
# sign-off's own final netlists and parasitics from each level's output
# folder.
CHECK_STAGE ?= latest
CHECK_THREADS ?= 3
NETLIST_SOURCE ?= database
SIGNOFF_OUT_quad ?= $(home)/signoff/vrd_quad
SIGNOFF_OUT_engine ?= $(home)/signoff/vrd_engine
SIGNOFF_OUT_cluster ?= $(home)/signoff/vrd_cluster
CHECK_ROOT ?= $(home)
checks_home := $(CHECK_ROOT)/checks
export CHECK_STAGE CHECK_THREADS CHECK_ROOT

# Power is judged at the typical corner. Idle power is mostly leakage, so
# the ratio grows a lot at the slow corner (POWER_CORNER=slow). Placement
# parasitics have one set of RC values for every corner, so power reads the
# slow file then.
POWER_CORNER ?= typical
power_libs = $(call orfs_value,$(if $(filter slow,$(POWER_CORNER)),WC,TC)_NLDM_LIB_FILES)
ifeq ($(NETLIST_SOURCE),signoff)
check_netlist = $(SIGNOFF_OUT_$(1))/layout/final.v
# Sign-off names its parasitics by corner as SS, TT and FF
signoff_corner = $(or $(patsubst $(2):%,%,$(filter $(2):%,slow:SS typical:TT fast:FF)),$(2))
check_spef = $(SIGNOFF_OUT_$(1))/parasitics/$(call signoff_corner,,$(2)).spef
spef_corner_names = slow:SS fast:FF
power_spef = $(POWER_CORNER)
else
check_netlist = $(checks_home)/netlist/vrd_$(1).v
check_spef = $(checks_home)/netlist/vrd_$(1)_$(2).spef
spef_corner_names = slow:slow fast:fast
power_spef = slow
endif
check_netlists = $(foreach level,quad engine cluster,$(call check_netlist,$(level)))

# Settings of the kit as the flow sees them
orfs_value = $(shell $(call orfs,cluster) print-$(1) | sed -n 's/^$(1): //p')

CHECKS := utilization slvt clock-gating clock-depth power xprop scan flat-timing
.PHONY: checks $(addprefix check-,$(CHECKS))

# A check that stops before its result leaves a result that says so
run_check = mkdir -p $(checks_home); rm -f $(checks_home)/$(1).txt; $(2) \
  || { test -f $(checks_home)/$(1).txt || echo "$(1): could not run" | tee $(checks_home)/$(1).txt; exit 1; }

checks: $(addprefix check-,$(CHECKS))

check-utilization:
	@$(call run_check,utilization,openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/utilization.tcl)

check-slvt:
	@$(call run_check,slvt,openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/slvt.tcl)

check-clock-gating:
	@$(call run_check,clock_gating,openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_gating.tcl)

# Gate depth reads the synthesised netlists, like the four-state run
check-clock-depth:
	@$(call run_check,clock_depth,CLOCK_DEPTH_LIBS="$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	  scripts/clock_depth.sh)

# Power and flat timing read the netlists of every level. The flow's own
# targets are never prerequisites here, so no check starts a flow run.
netlists = NETLIST_SOURCE=$(NETLIST_SOURCE) CHECK_NETLISTS="$(check_netlists)" \
  CHECK_SPEFS="$(foreach level,quad engine cluster,$(call check_spef,$(level),slow) $(call check_spef,$(level),fast))" \
  scripts/netlists.sh

check-power:
	@$(call run_check,power,$(netlists) && \
	  BENCH_FILES="$(BENCH_FILES)" BENCH_DEFINES="$(verilator_define)" POWER_NETLISTS="$(check_netlists)" \
	  POWER_LIBS="$(power_libs) $(call orfs_value,ADDITIONAL_LIBS)" POWER_CORNER=$(POWER_CORNER) \
	  POWER_SPEF_quad=$(call check_spef,quad,$(power_spef)) POWER_SPEF_engine=$(call check_spef,engine,$(power_spef)) \
	  POWER_SPEF_cluster=$(call check_spef,cluster,$(power_spef)) \
	  scripts/power.sh)

check-xprop:
	@$(call run_check,xprop,scripts/xprop.sh)

check-scan:
	@$(call run_check,scan,scripts/scan.sh)

check-flat-timing:
	@$(call run_check,flat_timing,$(netlists) && \
	  FLAT_LIBS_slow="$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	  FLAT_LIBS_fast="$(call orfs_value,BC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	  FLAT_NETLISTS="$(check_netlists)" NETLIST_SOURCE="$(NETLIST_SOURCE)" \
	  FLAT_SPEF_quad=$(call check_spef,quad,CORNER) FLAT_SPEF_engine=$(call check_spef,engine,CORNER) \
	  FLAT_SPEF_cluster=$(call check_spef,cluster,CORNER) FLAT_SPEF_CORNERS="$(spef_corner_names)" \
	  scripts/flat_timing.sh)
