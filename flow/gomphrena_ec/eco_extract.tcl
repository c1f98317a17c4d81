# ECO: parasitics of the spliced routing (make gomphrena_ec-eco)
#
# Reads eco_splice.tcl's routed database and writes eco.spef. The database is
# not written again: extract_parasitics rewrites its wires (see
# eco_splice.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(RESULTS_DIR)/6_0_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
utl::info FLW 315 "ECO parasitics: $::env(RESULTS_DIR)/eco.spef."
