# Test controls on global-route parasitics
#
# test_mode runs from its west pin to the divider's clock muxes beside the
# clock pin, 150 um away. Held by case analysis, it is left alone by
# repair_design, and routed it reached the muxes with a 411 ps slew against
# Liberty's 320. It is repaired here with its case analysis lifted, before
# the partition's scan enable repair. scan_en gets a first repair here with
# more in hand than the partition needs: routed, its nets still reached 340
# ps at the top's output registers against the limit of 320, after a repair
# at 20% margin and 32 pins a net.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_fanout 16 [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_mode.rpt
global_connect

source $::env(SCAN_ENABLE_REPAIR_TCL)
