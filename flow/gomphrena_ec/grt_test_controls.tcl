# Test controls on global-route parasitics
#
# test_mode runs from its west pin to the divider's clock muxes beside the
# clock pin, 150 um away. Held by case analysis, it is left alone by
# repair_design, and routed it reached the muxes with a 411 ps slew against
# Liberty's 320. It is repaired here with its case analysis lifted, before
# the partition's scan enable repair.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_mode.rpt
global_connect

source $::env(SCAN_ENABLE_REPAIR_TCL)
