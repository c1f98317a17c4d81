# Project checks beside signoff
#
# Paths stay relative to the project's root, so that a copy of the project
# checks its own build.

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 3
CHECK_BUILD := build/checks
CHECK_RESULTS = build/flow/results/asap7/$(1)/base
# Final databases: the top's come from its ECO variant (make gomphrena_ec-eco)
CHECK_FINAL = build/flow/results/asap7/$(1)/$(if $(filter gomphrena_ec,$(1)),eco,base)
CHECK_MACROS := tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeram7_64x28.sv
CELL_MODELS := $(CHECK_BUILD)/cells.v

# Final databases for the scan check, and the newest database of each level
# for the SLVT count
SCAN_STAGE ?= 6_final
check_newest_db = $(firstword $(wildcard $(call CHECK_FINAL,$(1))/6_final.odb $(foreach stage,6_final 5_route 4_cts 3_place 2_floorplan 1_synth,\
	$(call CHECK_RESULTS,$(1))/$(stage).odb)))

.PHONY: checks check-divider check-x check-latency check-scan check-scan-ec_line check-scan-gomphrena_ec \
	check-slvt check-slvt-ec_line check-slvt-gomphrena_ec check-flat check-views check-ir pictures

checks: check-divider check-x check-latency check-scan check-slvt check-flat check-views check-ir floorplan-check-final

# Cell models from the kit's Liberty
$(CELL_MODELS): scripts/liberty_models.py
	$(PYTHON) scripts/liberty_models.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

# Divider alignment: the top's final netlist with the partition's linked in
check-divider: $(CELL_MODELS)
	$(PYTHON) scripts/check_divider.py --top-netlist $(call CHECK_FINAL,gomphrena_ec)/6_final.v \
	  --line-netlist $(call CHECK_RESULTS,ec_line)/6_final.v --cells $(CELL_MODELS) \
	  --macros $(CHECK_MACROS) --build $(CHECK_BUILD)/divider --threads $(CHECK_THREADS)

# Four-state reset check of the RTL in Icarus
check-x:
	$(PYTHON) scripts/check_x.py --build $(CHECK_BUILD)/x

# Coefficient-load and error-capture latencies over the testbench's runs
check-latency: $(CELL_MODELS)
	$(PYTHON) scripts/check_latency.py --cells $(CELL_MODELS) --build $(CHECK_BUILD)/latency \
	  --threads $(CHECK_THREADS)

# Scan shift through every chain, the partition first since the top's chains
# 0 to 15 run through it
check-scan: check-scan-ec_line check-scan-gomphrena_ec

check-scan-ec_line: $(CELL_MODELS)
	$(PYTHON) scripts/check_scan.py --level ec_line --db $(call CHECK_RESULTS,ec_line)/$(SCAN_STAGE).odb \
	  --cells $(CELL_MODELS) --build $(CHECK_BUILD)/scan/ec_line --threads $(CHECK_THREADS)

check-scan-gomphrena_ec: check-scan-ec_line
	$(PYTHON) scripts/check_scan.py --level gomphrena_ec --db $(call CHECK_FINAL,gomphrena_ec)/$(SCAN_STAGE).odb \
	  --block-build $(CHECK_BUILD)/scan/ec_line --cells $(CELL_MODELS) --macros $(CHECK_MACROS) \
	  --build $(CHECK_BUILD)/scan/gomphrena_ec --threads $(CHECK_THREADS)

# SLVT share of the cells at each level
check-slvt: check-slvt-ec_line check-slvt-gomphrena_ec

check-slvt-ec_line check-slvt-gomphrena_ec:
	$(PYTHON) scripts/check_slvt.py --level $(subst check-slvt-,,$@) \
	  --input "$(call check_newest_db,$(subst check-slvt-,,$@))"

# Flat timing through the four partitions, one sta session per corner and mode.
# It was seen to fail on bad inputs. With period_os cut to 850 ps in a copy of
# both func constraints (CHECK_FLAT_CONSTRAINTS) it reported -41.7 ps of setup
# slack on clk_os at the slow corner, and with half the nets cut from the
# partition's SPEF it reported 54,980 drivers without parasitics.
CHECK_FLAT_CONSTRAINTS ?= constraints
check-flat:
	$(PYTHON) scripts/check_flat.py --top-results $(call CHECK_FINAL,gomphrena_ec) \
	  --line-results $(call CHECK_RESULTS,ec_line) --constraints $(CHECK_FLAT_CONSTRAINTS) \
	  --flow-home $(FLOW_HOME) --build $(CHECK_BUILD)/flat --threads $(CHECK_THREADS)

# Boundary paths of the flat run read again through the Liberty views, the
# partition's at the partitions' pins and the top's own in a wrapper at its
# ports. {corner} is slow for setup and fast for hold. The top's views are
# written per mode. With CHECK_VIEWS_TOP_SHIFT=function the top's shift paths
# are read through its function views and listed without a verdict.
#
# It was seen to fail on release 1.0's views, whose check arcs carry no
# on-chip variation (run r13's hand-off, which has no shift views):
#   make check-views CHECK_VIEWS_TOP_NETLIST=build/handoff/gomphrena_ec/gomphrena_ec.v \
#     CHECK_VIEWS_TOP_SPEF=build/handoff/gomphrena_ec/gomphrena_ec.spef \
#     CHECK_VIEWS_LINE='build/handoff/ec_line/ec_line_{corner}.lib' \
#     CHECK_VIEWS_TOP_FUNC='build/handoff/gomphrena_ec/gomphrena_ec_{corner}.lib' \
#     CHECK_VIEWS_TOP_SHIFT=function CHECK_VIEWS_BUILD=build/checks/views_r13
# All 80 function paths failed, 4 min at 2 x 2 threads. Into the partitions,
# hold read 9.4 to 13.5 ps better than flat (coef_data[34] into u_line2 +45.1
# against +31.9) and setup 17.3 to 58.7 ps better; at the top's ports, setup
# into its inputs 30 ps and from its scan outputs 21 to 59 ps better. The 80
# shift paths were listed, among them scan_in[0] into u_line0 at +21.2 through
# the partition's view and +29.2 through the top's against +9.1 flat.
CHECK_VIEWS_TOP_NETLIST ?= $(call CHECK_FINAL,gomphrena_ec)/6_final.v
CHECK_VIEWS_TOP_SPEF ?= $(call CHECK_FINAL,gomphrena_ec)/6_final.spef
CHECK_VIEWS_LINE ?= $(call CHECK_RESULTS,ec_line)/ec_line_{corner}.lib
CHECK_VIEWS_TOP_FUNC ?= $(call CHECK_FINAL,gomphrena_ec)/gomphrena_ec_func_{corner}.lib
CHECK_VIEWS_TOP_SHIFT ?= $(call CHECK_FINAL,gomphrena_ec)/gomphrena_ec_shift_{corner}.lib
CHECK_VIEWS_BUILD ?= $(CHECK_BUILD)/views
CHECK_VIEWS_THREADS ?= 2
CHECK_VIEWS_JOBS ?= 2
check-views: $(if $(filter command line,$(origin CHECK_VIEWS_TOP_FUNC)),,gomphrena_ec-views)
	$(PYTHON) scripts/check_views.py --top-netlist $(CHECK_VIEWS_TOP_NETLIST) --top-spef $(CHECK_VIEWS_TOP_SPEF) \
	  --line-netlist $(call CHECK_RESULTS,ec_line)/6_final.v --line-spef $(call CHECK_RESULTS,ec_line)/6_final.spef \
	  --line-views '$(CHECK_VIEWS_LINE)' --top-views-func '$(CHECK_VIEWS_TOP_FUNC)' \
	  --top-views-shift '$(CHECK_VIEWS_TOP_SHIFT)' --constraints $(CHECK_FLAT_CONSTRAINTS) \
	  --flow-home $(FLOW_HOME) --build $(CHECK_VIEWS_BUILD) --threads $(CHECK_VIEWS_THREADS) --jobs $(CHECK_VIEWS_JOBS)

# Layout pictures of the final databases, each unit in its own colour
PICTURE_BUILD := build/pictures
pictures:
	mkdir -p $(PICTURE_BUILD)
	PICTURE_DB=$(call CHECK_FINAL,ec_line)/6_final.odb PICTURE_OUT=$(PICTURE_BUILD)/ec_line.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_DB=$(call CHECK_FINAL,gomphrena_ec)/6_final.odb PICTURE_OUT=$(PICTURE_BUILD)/gomphrena_ec.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# Static IR drop of both levels added per rail, from their whole sign-off runs.
# With the top's VSS drop raised to 1.922% in a copy of its report it failed
# at 2.035%.
check-ir:
	$(PYTHON) scripts/check_ir.py --partition build/signoff/ec_line/report.json \
	  --top build/signoff/gomphrena_ec/report.json
