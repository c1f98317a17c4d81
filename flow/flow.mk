# Physical flow: one target per level and stage, e.g. make ec_line-place
#
# Each stage keeps its database under build/flow. A stage is cleaned, so that
# the flow restarts there, when the content of its inputs differs from the
# stamp recorded when it was built (flow/stage_inputs.py). The flow's own make
# is told to take the project's files as old, so a date alone redoes nothing.

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(1)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(1)/base
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(1)

# The platform overwrites DONT_USE_CELLS, so it is passed here. DFFHQx4 has no
# scan twin, so synthesis must not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk

FLOW_LEVELS := ec_line gomphrena_ec
FLOW_STAGES := synth floorplan place cts route finish

# Stage stamps, computed inside the flow's make so that every setting is seen:
# $(call flow_stamps,level,check|record,stages)
flow_stamps = $(call ORFS,$(1)) --eval 'flow-stamps: ; @$$(PYTHON_EXE) $(CURDIR)/flow/stage_inputs.py \
	$(2) --stamps $(call FLOW_STAMPS,$(1)) --root $(CURDIR) $(3)' flow-stamps

flow_restart = stages=$$($(call flow_stamps,$(1),check,$(2))) || exit 1; \
	for stage in $$stages; do \
	  $(call ORFS,$(1)) clean_$$stage; \
	done

flow_assume_old = $$(sed 's/^/-o /' $(call FLOW_STAMPS,$(1))/assume_old.txt)

flow_level = $(word 1,$(subst -, ,$@))
flow_step = $(word 2,$(subst -, ,$@))

# Run a flow target after the stamp check, and record the stages up to it.
# The flow's GDS merge depends on a phony klayout check, so that every call
# of finish would merge an unchanged GDS again (a new file for sign-off):
# the check is taken as old, and the merge follows its real inputs.
# $(call flow_run,level,orfs target,last stage)
define flow_run
	@$(call flow_restart,$(1),$(FLOW_STAGES))
	$(call ORFS,$(1)) $(call flow_assume_old,$(1)) -o check-klayout $(2)
	@$(call flow_stamps,$(1),record,$(call flow_upto,$(3)))
endef

flow_upto = $(wordlist 1,$(flow_index_$(1)),$(FLOW_STAGES))
flow_index_synth := 1
flow_index_floorplan := 2
flow_index_place := 3
flow_index_cts := 4
flow_index_route := 5
flow_index_finish := 6

FLOW_TARGETS := $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES)))
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	$(call flow_run,$(flow_level),$(flow_step),$(flow_step))

# Global routing alone, to judge congestion and timing before detailed routing
.PHONY: ec_line-grt gomphrena_ec-grt
ec_line-grt gomphrena_ec-grt:
	$(call flow_run,$(flow_level),grt,route)

# Global placement alone, with the scan chains stitched
.PHONY: ec_line-gp
ec_line-gp:
	$(call flow_run,ec_line,3_3_place_gp,place)

# Timing and clock latency at a stage, in one session per corner so that no
# clock's latency mixes the corners: make ec_line-timing TIMING_STAGE=4_cts
FLOW_CORNERS := slow fast
TIMING_STAGE ?= 3_place
CLOCK_STAGE ?= $(TIMING_STAGE)

.PHONY: ec_line-timing gomphrena_ec-timing
ec_line-timing gomphrena_ec-timing:
	$(foreach corner,$(FLOW_CORNERS),$(call ORFS,$(flow_level)) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(corner) TIMING_STAGE=$(TIMING_STAGE) CORNERS=$(corner) &&) true

.PHONY: ec_line-clocks gomphrena_ec-clocks
ec_line-clocks gomphrena_ec-clocks:
	$(foreach corner,$(FLOW_CORNERS),$(call ORFS,$(flow_level)) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_$(corner) CLOCK_STAGE=$(CLOCK_STAGE) CORNERS=$(corner) &&) true

# CI: the partition through global placement, held to its constraints and
# supplies, then to its floorplan and scan targets
.PHONY: ci-flow
ci-flow: ec_line-gp
	$(call ORFS,ec_line) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CI_STAGE=3_3_place_gp
	@if grep -H -E "STA-[0-9]+.* not found" $(call FLOW_LOGS,ec_line)/*.log | grep -v "STA-1111"; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi

.PHONY: floorplan-check
floorplan-check: ec_line-gp
	$(call ORFS,ec_line) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_3_place_gp

# The same check on the final databases: the routed partition at its
# utilization target within one point, the top after its ECO
.PHONY: floorplan-check-final
floorplan-check-final:
	$(call ORFS,ec_line) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_STAGE=6_final
	$(call ORFS,gomphrena_ec) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_STAGE=6_final

# Partition abstract (LEF and Liberty per corner) for the top, from
# PARTITION_STAGE: 6_final for sign-off, an earlier stage to start the top early
PARTITION_STAGE ?= 6_final
PARTITION_ABSTRACT := $(call FLOW_RESULTS,ec_line)/ec_line.lef
partition_step_3_place := place
partition_step_4_cts := cts
partition_step_6_final := finish

# One session per mode and corner, from the views' own constraints
# (flow/write_views.tcl). The top's flow and sign-off read the function views,
# ec_line_CORNER.lib, in both modes; the shift views, ec_line_shift_CORNER.lib,
# go into the top's own shift views.
.PHONY: ec_line-abstract
# The views are written again only when their source database is newer,
# another stage's, or their script or constraints changed, since the top's
# flow takes newer views for a change.
VIEWS_SOURCE_FILE := $(call FLOW_RESULTS,ec_line)/views_source.txt
VIEWS_INPUTS := flow/write_views.tcl constraints/ec_line.views.sdc constraints/ec_line.views.shift.sdc
ec_line-abstract:
	$(MAKE) ec_line-$(partition_step_$(PARTITION_STAGE))
	@source_db=$(call FLOW_RESULTS,ec_line)/$(PARTITION_STAGE).odb; \
	views_stamp="$(PARTITION_STAGE) $$(cat $(VIEWS_INPUTS) | sha1sum | cut -c1-40)"; \
	if [ "$$(cat $(VIEWS_SOURCE_FILE) 2>/dev/null)" = "$$views_stamp" ] && \
	   [ -z "$$(find $$source_db -newer $(call FLOW_RESULTS,ec_line)/ec_line_fast.lib 2>/dev/null)" ] && \
	   [ -f $(call FLOW_RESULTS,ec_line)/ec_line_fast.lib ]; then \
	  echo "ec_line views of $(PARTITION_STAGE) are up to date"; \
	else \
	  rm -f $(VIEWS_SOURCE_FILE) && \
	  $(foreach corner,slow typical fast,$(call ORFS,ec_line) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEWS_SOURCE=$(PARTITION_STAGE) CORNERS=$(corner) VIEWS_OUTPUT_LOAD=3 &&) \
	  $(foreach corner,slow typical fast,$(call ORFS,ec_line) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_shift_$(corner) VIEWS_SOURCE=$(PARTITION_STAGE) CORNERS=$(corner) VIEWS_OUTPUT_LOAD=3 VIEWS_MODE=shift \
	    VIEWS_SDC_FILE=$(CURDIR)/constraints/ec_line.views.shift.sdc &&) \
	  echo "$$views_stamp" > $(VIEWS_SOURCE_FILE); \
	fi

$(PARTITION_ABSTRACT):
	$(MAKE) ec_line-abstract

$(addprefix gomphrena_ec-,$(FLOW_STAGES)): $(PARTITION_ABSTRACT)

# Sign-off's early checks on each level: the partition as CI places it, the
# top as synthesized against an abstract of the placed partition
.PHONY: early
early: ec_line-gp
	$(SIGNOFF) run signoff/ec_line.toml --early $(call FLOW_RESULTS,ec_line)/3_3_place_gp.odb --out build/signoff/early_ec_line
	$(MAKE) gomphrena_ec-synth PARTITION_STAGE=3_place
	$(SIGNOFF) run signoff/gomphrena_ec.toml --early $(call FLOW_RESULTS,gomphrena_ec)/1_2_yosys.v --out build/signoff/early_gomphrena_ec

# ECO on the top's routed database, in a variant of its own: the top's final
# results are ECO_RESULTS from here on. The edit (flow/gomphrena_ec/eco.tcl)
# adds the hold buffers and writes the design as DEF; eco_def.py makes every
# net but the edited ones special wiring, and a scratch session routes the
# edited nets alone (eco_route.tcl), and their wiring goes back into the
# database (eco_splice.tcl), which the router's own check then reads. Where
# either step leaves a violation at an edited net, its buffers are placed
# elsewhere and both run again. Then extraction (eco_extract.tcl) and the Vt swaps and
# latency table (eco_hold.tcl). Last, eco_compare.py fails unless the edited
# nets are the only ones whose wiring differs from the base flow's. It is
# redone when the base flow's final database or one of its own inputs
# changes.
#
# The comparison fails on the ECO result in r13's build folder, written there
# by r14's trial, which routed every net but the clock nets again, against
# r13's base flow (exit status 1):
#   $(PYTHON_EXE) flow/gomphrena_ec/eco_compare.py --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
#     --report /tmp/eco_wiring.rpt build/flow/results/asap7/gomphrena_ec/base/6_final.def \
#     build/flow/results/asap7/gomphrena_ec/eco/6_final.def
#   nets rewired: 176
#   clock nets changed: 71
#   held nets changed: 17799
#   FAIL: 17799 nets that the ECO did not edit have other wiring
ECO_RESULTS := $(FLOW_WORK)/results/asap7/gomphrena_ec/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/gomphrena_ec/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/gomphrena_ec/eco
ECO_INPUTS := $(addprefix flow/gomphrena_ec/,eco.tcl eco_def.py eco_route.tcl eco_splice.tcl eco_extract.tcl \
	eco_hold.tcl eco_latency.tcl eco_compare.py) \
	constraints/gomphrena_ec.shift.sdc flow/gomphrena_ec/config.mk flow/common.mk
# The ECO times shift hold at the fast corner alone, as sign-off does, since
# the register that the port budgets refer to depends on the corners loaded.
# Its clock slews at the flops are read there too: on the base database they
# came within 1 ps of typical's and 3 ps lower at most, well inside the 5 ps
# between ECO_CLOCK_SLEW and sign-off's limit of 60 ps at typical.
# ECO_HOLD_BUFFER is 13 ps because the routing that follows the edit took up
# to 1.3 ps from inputs that got no buffer, which leaves them about 11.5 ps,
# the margin that function has at the fast corner. Read the same way after
# the routing, any port input still under ECO_HOLD_MARGIN = 11 ps gets its
# buffers' regular-Vt twins.
ECO_SETTINGS := CORNERS=fast ECO_HOLD_BUFFER=13 ECO_HOLD_MARGIN=11 ECO_CLOCK_SLEW=55 \
	ECO_ROUTE_ITERATIONS=6 ECO_ROUTE_ATTEMPTS=6 NUM_CORES=4
ECO_ORFS = $(call ORFS,gomphrena_ec) FLOW_VARIANT=eco
ECO_PYTHON = $(PYTHON_EXE) $(CURDIR)/flow/gomphrena_ec
# $(call eco_run,script,log stem)
eco_run = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gomphrena_ec/$(1) RUN_LOG_NAME_STEM=$(2) \
	  ECO_SOURCE=$$base ECO_DIR=$(CURDIR)/flow/gomphrena_ec \
	  ECO_SDC_FILE=$(CURDIR)/constraints/gomphrena_ec.shift.sdc $(ECO_SETTINGS)
# $(call eco_session,script,log stem,message that ends it)
eco_session = $(call eco_run,$(1),$(2)) || exit 1; \
	if ! grep -q "$(3)" $(ECO_LOGS)/$(2).log; then \
	  echo "gomphrena_ec-eco: $(1) did not finish (logs/asap7/gomphrena_ec/eco/$(2).log)"; exit 1; \
	fi
.PHONY: gomphrena_ec-eco
gomphrena_ec-eco: gomphrena_ec-finish
	@base=$(call FLOW_RESULTS,gomphrena_ec); \
	stamp="$$(cat $$base/6_final.odb $$base/6_final.spef $$base/6_final.sdc $(ECO_INPUTS) | sha1sum | cut -c1-40) $(subst ",,$(ECO_SETTINGS))"; \
	if [ "$$stamp" = "$$(cat $(ECO_RESULTS)/eco.inputs 2>/dev/null)" ] && [ -s $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "gomphrena_ec ECO is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(FLOW_WORK)/objects/asap7/gomphrena_ec/eco; \
	$(call eco_session,eco.tcl,6_0_eco,FLW-0314); \
	lefs="$$(cat $(ECO_RESULTS)/eco_lefs.txt)"; \
	: > $(ECO_RESULTS)/eco_avoid.txt; \
	attempt=1; \
	while :; do \
	  $(ECO_PYTHON)/eco_def.py hold --tech-lef $$(echo $$lefs | cut -d' ' -f1) --lef $$(echo $$lefs | cut -d' ' -f2-) \
	    --nets $(ECO_RESULTS)/eco_nets.txt --avoid $(ECO_RESULTS)/eco_avoid.txt --moves $(ECO_RESULTS)/eco_moves.txt \
	    $(ECO_RESULTS)/6_0_eco_edit.def $(ECO_RESULTS)/6_0_eco_held.def || exit 1; \
	  $(call eco_run,eco_route.tcl,6_0_eco_route_$$attempt); \
	  if grep -q FLW-0325 $(ECO_LOGS)/6_0_eco_route_$$attempt.log; then \
	    $(ECO_PYTHON)/eco_def.py patch --nets $(ECO_RESULTS)/eco_nets.txt \
	      $(ECO_RESULTS)/6_0_eco_scratch.def $(ECO_RESULTS)/eco_patch.def || exit 1; \
	    $(call eco_run,eco_splice.tcl,6_0_eco_splice_$$attempt); \
	    if grep -q FLW-0314 $(ECO_LOGS)/6_0_eco_splice_$$attempt.log; then break; fi; \
	    grep -q FLW-0340 $(ECO_LOGS)/6_0_eco_splice_$$attempt.log || exit 1; \
	  elif ! grep -q FLW-0312 $(ECO_LOGS)/6_0_eco_route_$$attempt.log; then \
	    exit 1; \
	  fi; \
	  if [ $$attempt -ge $(patsubst ECO_ROUTE_ATTEMPTS=%,%,$(filter ECO_ROUTE_ATTEMPTS=%,$(ECO_SETTINGS))) ]; then \
	    echo "gomphrena_ec-eco: the edited nets did not route clean in $$attempt attempts (logs/asap7/gomphrena_ec/eco)"; \
	    exit 1; \
	  fi; \
	  attempt=$$((attempt + 1)); \
	done; \
	$(call eco_session,eco_extract.tcl,6_0_eco_extract,FLW-0315); \
	$(call eco_session,eco_hold.tcl,6_0_eco_hold,FLW-0305); \
	[ -s $(ECO_RESULTS)/6_1_fill.odb ] && \
	cp $$base/1_2_yosys.v $$base/6_final.sdc $(ECO_RESULTS)/ && \
	$(ECO_ORFS) $(filter NUM_CORES=%,$(ECO_SETTINGS)) do-6_report && \
	$(ECO_ORFS) $(filter NUM_CORES=%,$(ECO_SETTINGS)) do-gds && \
	[ -s $(ECO_RESULTS)/6_final.gds ] && [ -s $(ECO_RESULTS)/6_final.spef ] && \
	$(ECO_PYTHON)/eco_compare.py --tech-lef $$(echo $$lefs | cut -d' ' -f1) --nets $(ECO_RESULTS)/eco_nets.txt \
	  --routed $(ECO_RESULTS)/6_0_eco_scratch.def --report $(ECO_REPORTS)/eco_wiring.rpt $(ECO_RESULTS)/6_0_eco_base.def $(ECO_RESULTS)/6_final.def && \
	echo "$$stamp" > $(ECO_RESULTS)/eco.inputs
