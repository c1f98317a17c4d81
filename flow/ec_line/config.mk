# ec_line: the line partition, hardened once and placed four times

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = ec_line
export DESIGN_NICKNAME = ec_line
export NUM_CORES = 8

# Sources and constraints
export VERILOG_FILES := $(call design_files,$(PROJECT_DIR)/designs/ec_line.json)
export VERILOG_INCLUDE_DIRS := $(call design_include_dirs,$(PROJECT_DIR)/designs/ec_line.json)
export SDC_FILE = $(PROJECT_DIR)/constraints/ec_line.func.sdc
export VIEWS_SDC_FILE = $(PROJECT_DIR)/constraints/ec_line.views.sdc

# Floorplan: 2:1 tall, all pins on the south edge. The growth from the
# scan-swapped netlist to the routed partition (taps, clock tree, repair and
# hold buffers) is the measured one: in r05 the scan-swapped netlist held
# 3,545.9 um2 of cells and the routed partition 3,751 um2 (52.4% of a
# 7,158.9 um2 core), a growth of 5.8%.
export PARTITION_UTILIZATION = 0.58
export PARTITION_GROWTH = 0.058
# From global placement (3,430.8 um2 of cells and taps in r05, before
# timing repair, the tree and hold buffers) to the routed partition (3,749.5 um2)
# the cells grew by 9.3%: our floorplan check's floor for a placed partition.
export PARTITION_PLACED_GROWTH = 0.093
export PARTITION_ASPECT = 2.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ec_line/size.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ec_line/pins.tcl

# Power grid and routing: M1/M2 rails, M5/M6 straps, supply pins on M6
export PDN_TCL = $(FLOW_DIR)/ec_line/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = {0 clk_os} {1 clk_os} {2 clk_os} {3 clk_os}

# Clock tree: a BUFx12 tree on clock wires estimated on M5, then our own
# timing repair at both corners once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export PROJECT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# Routing: global route first, judged before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_scan_enable.tcl
