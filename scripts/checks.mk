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
	check-slvt check-slvt-ec_line check-slvt-gomphrena_ec check-flat check-ir pictures

checks: check-divider check-x check-latency check-scan check-slvt check-flat check-ir floorplan-check-final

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
