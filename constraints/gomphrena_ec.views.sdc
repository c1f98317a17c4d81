# gomphrena_ec, constraints for the hand-off timing views (ps, fF)

set period_os 943.54
set period_cfg 10000

# Clocks
# As in the partition's views, clk_h and clk_q are generated inside the block
# and a timing model cannot carry them, so every clk_os-family register is
# timed on clk_os. The clock ports have no driving cell, because
# write_timing_model would count its delay into every arc.
create_clock -name clk_os -period $period_os [get_ports clk_os]
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]

# Test controls
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from B1 -to Y [get_cells {u_divider/u_mux_h/u_ao u_divider/u_mux_q/u_ao}]
