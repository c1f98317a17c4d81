# gomphrena_ec, constraints that the flow builds against (ps, fF)

source $::env(FUNC_SDC_FILE)

# Scan inputs
# Function holds scan_in low, and the functional constraints say so by case
# analysis. In shift its wires run from the west pins to the far partitions,
# and the flow repairs one mode only, so here scan_in is timed as a clk_os
# input with no delay outside: its wires then get port buffers and hold
# repair, which shift needs. Repairing the converter inputs' hold against an
# input 50 ps earlier as well, for shift's later port reference, did not
# converge (5,474 hold buffers, 36 ps still missing).
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$on_os -max 0 $scan_os_inputs
