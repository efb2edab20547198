export DESIGN_NAME = vrd_cluster
export DESIGN_NICKNAME = vrd_cluster
include $(dir $(DESIGN_CONFIG))../asap7.mk

# The partitions are black boxes here, placed from their own views.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/vrd_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv))
export SYNTH_BLACKBOXES = vrd_quad vrd_engine
export ADDITIONAL_LIBS = $(call FAKERAM_LIB,fakeram7_64x256) $(call FAKERAM_LIB,fakeram7_64x28) \
  $(call FAKERAM_LIB,fakeram_256x64)

# The top routes signals on M1-M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7

export SDC_FILE ?= $(PROJECT_DIR)/constraints/vrd_cluster.sdc

VIEWS_HOME ?= $(PROJECT_DIR)/build
PARTITION_VIEWS = $(VIEWS_HOME)/vrd_$(1)/vrd_$(1)
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,quad).lef $(call PARTITION_VIEWS,engine).lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(call PARTITION_VIEWS,quad)_slow.lib $(call PARTITION_VIEWS,engine)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(call PARTITION_VIEWS,quad)_fast.lib $(call PARTITION_VIEWS,engine)_fast.lib

export PIN_LAYERS_HORIZONTAL = M4 M6

# The partitions' own GDS, merged into the top's
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/vrd_quad/6_final.gds $(PROJECT_DIR)/build/vrd_engine/6_final.gds

# SLVT delay buffers ahead of the tree's early groups
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL

# Setup repair after the tree may use SLVT cells
export REPAIR_SETUP_SLVT = 1

# Groups hang on the ends of the trunk's split, and the matching delay of
# the top's gates goes ahead of them. Behind the gate, a region gate copy
# clocked at the trunk's end left its enable, an OR of the quads' outputs,
# 57.0 ps short at global route; ahead of it, 0.7 ps.
export TRUNK_TAPS = ends
export CLOCK_DELAY_AHEAD_OF_GATES = 1

# Clock tree leaf clusters of at most 16 sinks within 40 um. Unbounded, one
# BUFx16f of the region gate's tree drove 12 flops over 272 um, 360.8 ps of
# slew at the far clock pin (the top of 3415e40).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
