export DESIGN_NAME = vrd_quad
export DESIGN_NICKNAME = vrd_quad
include $(dir $(DESIGN_CONFIG))../asap7.mk

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/vrd_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv))

# Partitions route on M1-M6; the top joins them from M7
export MAX_ROUTING_LAYER = M6

export SDC_FILE ?= $(PROJECT_DIR)/constraints/vrd_quad.sdc

export ADDITIONAL_LEFS = $(call FAKERAM_LEF,fakeram7_64x256) $(call FAKERAM_LEF,fakeram7_64x28)
export ADDITIONAL_LIBS = $(call FAKERAM_LIB,fakeram7_64x256) $(call FAKERAM_LIB,fakeram7_64x28)

export PIN_LAYERS_HORIZONTAL = M4 M6

# Clock tree leaf clusters of at most 16 sinks within 40 um
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40

# Setup repair after the tree may use SLVT cells. The routed quad of
# 35f5cef missed setup by 72.4 ps on 619 endpoints at 13% SLVT, with weak
# LVT and RVT cells on its deepest paths.
export REPAIR_SETUP_SLVT = 1

# SLVT delay buffers ahead of the tree's early groups
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
