# Hand-off views of each level: make handoff, or make LEVEL-handoff
#
# build/handoff/LEVEL holds the GDS, the abstract LEF, Liberty for each
# corner (at the top, for each mode too), the netlist, the SPEF, the SDC for each mode and the pin order,
# all from the final database.

HANDOFF_DIR = build/handoff/$(1)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# Each level has a view for each mode and corner. The partition's function
# views keep the name that the top's flow and sign-off read in both modes.
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(if $(filter gomphrena_ec,$(1)),$(1)_func_$(corner).lib,$(1)_$(corner).lib) \
	$(1)_shift_$(corner).lib)
# Each level's final results: the top's from its ECO variant
FLOW_FINAL = $(FLOW_WORK)/results/asap7/$(1)/$(if $(filter gomphrena_ec,$(1)),eco,base)

# Views of the final database, one session per mode and corner, written again
# when the database, the partition's views or their own inputs change
TOP_VIEWS_INPUTS = $(addprefix $(call FLOW_FINAL,gomphrena_ec)/,6_final.odb 6_final.spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call FLOW_RESULTS,ec_line)/ec_line_$(corner).lib \
	  $(call FLOW_RESULTS,ec_line)/ec_line_shift_$(corner).lib) \
	flow/write_views.tcl $(foreach mode,$(HANDOFF_MODES),constraints/gomphrena_ec.views.$(mode).sdc)
.PHONY: gomphrena_ec-views
gomphrena_ec-views: gomphrena_ec-eco
	@stamp="$$(cat $(TOP_VIEWS_INPUTS) | sha1sum | cut -c1-40)"; \
	stamp_file=$(call FLOW_FINAL,gomphrena_ec)/views.inputs; \
	if [ "$$stamp" = "$$(cat $$stamp_file 2>/dev/null)" ]; then \
	  echo "gomphrena_ec views are up to date"; exit 0; \
	fi; \
	rm -f $$stamp_file; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call ORFS,gomphrena_ec) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(mode)_$(corner) VIEWS_SOURCE=6_final \
	  CORNERS=$(corner) VIEWS_MODE=$(mode) VIEWS_OUTPUT_LOAD=10 VIEWS_SDC_FILE=$(CURDIR)/constraints/gomphrena_ec.views.$(mode).sdc \
	  $(if $(filter shift,$(mode)),VIEWS_PARTITION_MODE=shift) &&)) \
	echo "$$stamp" > $$stamp_file

.PHONY: ec_line-views
ec_line-views: ec_line-abstract

# Checksums of the hand-off and both final databases. The GDS and SPEF
# writers stamp the date, so their sums leave it out (scripts/release_sums.py)
# and a rebuild from the same commit gives the same list.
.PHONY: handoff ec_line-handoff gomphrena_ec-handoff
handoff: ec_line-handoff gomphrena_ec-handoff
	$(PYTHON) scripts/release_sums.py --out build/handoff/SHA256SUMS --root build \
	  build/handoff/ec_line/* build/handoff/gomphrena_ec/* \
	  $(call FLOW_FINAL,ec_line)/6_final.odb $(call FLOW_FINAL,gomphrena_ec)/6_final.odb

ec_line-handoff gomphrena_ec-handoff: %-handoff: %-views
	rm -rf $(call HANDOFF_DIR,$*)
	mkdir -p $(call HANDOFF_DIR,$*)
	cp $(call FLOW_FINAL,$*)/6_final.gds $(call HANDOFF_DIR,$*)/$*.gds
	cp $(call FLOW_FINAL,$*)/$*.lef $(call HANDOFF_DIR,$*)/$*.lef
	$(foreach view,$(call handoff_libs,$*),cp $(call FLOW_FINAL,$*)/$(view) $(call HANDOFF_DIR,$*)/$(view) &&) true
	cp $(call FLOW_FINAL,$*)/6_final.v $(call HANDOFF_DIR,$*)/$*.v
	cp $(call FLOW_FINAL,$*)/6_final.spef $(call HANDOFF_DIR,$*)/$*.spef
	cp constraints/$*.func.sdc $(call HANDOFF_DIR,$*)/$*.func.sdc
	cp constraints/$*.shift.sdc $(call HANDOFF_DIR,$*)/$*.shift.sdc
	$(call ORFS,$*) run RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=pin_table \
	  PIN_TABLE_DB=$(call FLOW_FINAL,$*)/6_final.odb PIN_TABLE_OUT=$(CURDIR)/$(call HANDOFF_DIR,$*)/$*.pins.csv
	@for file in $*.gds $*.lef $*.v $*.spef $*.func.sdc $*.shift.sdc $*.pins.csv $(call handoff_libs,$*); do \
	  if [ ! -s $(call HANDOFF_DIR,$*)/$$file ]; then echo "handoff: $* has no $$file"; exit 1; fi; \
	done
	@ls -l $(call HANDOFF_DIR,$*)
