# gomphrena_ec: the top level, with the four line partitions and twelve SRAMs

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export NUM_CORES = 10

export DESIGN_NAME = gomphrena_ec
export DESIGN_NICKNAME = gomphrena_ec

# Sources and constraints
# ec_line comes in as its hardened abstract, so the partition's own modules
# (rtl/ec_*.sv) stay out and its instances take the Liberty cell.
export VERILOG_FILES := $(filter-out $(PROJECT_DIR)/rtl/ec_%.sv,$(call design_files,$(PROJECT_DIR)/design.json))
export VERILOG_INCLUDE_DIRS := $(call design_include_dirs,$(PROJECT_DIR)/design.json)
# The flow builds against the functional constraints, widened where shift
# needs more (constraints/gomphrena_ec.flow.sdc)
export SDC_FILE = $(PROJECT_DIR)/constraints/gomphrena_ec.flow.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/gomphrena_ec.func.sdc

# Macros: the SRAMs have a typical view only, the partition one per corner
PARTITION_DIR ?= $(PROJECT_DIR)/build/flow/results/asap7/ec_line/base
SRAMS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(PARTITION_DIR)/ec_line.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib) $(PARTITION_DIR)/ec_line_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib) $(PARTITION_DIR)/ec_line_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib) $(PARTITION_DIR)/ec_line_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib) $(PARTITION_DIR)/ec_line_typical.lib
export GDS_ALLOW_EMPTY = fake.*
# The partition's layout is merged into the top's GDS. Missing, it leaves an
# empty ec_line cell, which the merge refuses.
export ADDITIONAL_GDS = $(wildcard $(PARTITION_DIR)/6_final.gds)

# Floorplan: the partitions in a row on a band that holds the top's logic
export BAND_HEIGHT = 48
export CHANNEL_WIDTH = 8
export DIE_EDGE = 6
export MACRO_HALO = 2
export MACRO_ORIENTATION = u_line* R0 u_ref_ram*/u_macro MY u_err_ram*/u_macro R0 u_coef_ram*/u_macro R0
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/gomphrena_ec/size.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/gomphrena_ec/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/gomphrena_ec/keep_outs.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid and routing: the partition grid in band and channels, M7 over all
export PDN_TCL = $(FLOW_DIR)/gomphrena_ec/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = {16 clk_os} {17 clk_os} {18 clk_cfg}
export SCAN_NOT_LAST = *_sync/first_stage*

# Clock tree
# The partition's BUFx12 tree on M5, built as one clock through the divider
# with no macro on it, then balanced over the hierarchy by the top's own
# hooks before the partition's kind of timing repair. The builder's own
# balance against macros is off, since the hook balances the groups itself.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export PRE_CTS_TCL = $(FLOW_DIR)/gomphrena_ec/cts_prepare.tcl
export SRAM_MASTERS = $(SRAMS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/gomphrena_ec/cts_finish.tcl
export SRAM_CLOCK_LEVELS = 3
export CTS_LEAF_DISTANCE = 20
export SCAN_REORDER_TCL = $(FLOW_DIR)/gomphrena_ec/scan_reorder.tcl
export PROJECT_SDC_FILE = $(SDC_FILE)
# A scan path at the fast corner lost 21 ps of hold between global and
# detailed routing, more than the partition's margin of 15.
export HOLD_SLACK_MARGIN = 25

# Global route: test_mode's net, then the partition's scan enable repair, on
# routed parasitics
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/gomphrena_ec/grt_test_controls.tcl
export SCAN_ENABLE_REPAIR_TCL = $(FLOW_DIR)/grt_scan_enable.tcl
