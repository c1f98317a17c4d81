# gomphrena_ec, scan shift constraints for the hand-off timing views (ps, fF)

set period_shift 10000

# Clocks
# Every clock mux selects clk_os in shift, so every clk_os-family register is
# on clk_os, as in the shift constraints. The clock ports have no driving
# cell, because write_timing_model would count its delay into every arc.
create_clock -name clk_os -period $period_shift [get_ports clk_os]
create_clock -name clk_cfg -period $period_shift [get_ports clk_cfg]

# The models are characterised at the clock slews that the mode's own
# constraints give the pins with their BUFx4 driving cells (run r13).
set clock_transitions [dict get {slow {37 18} typical {27 12} fast {22 10}} $::env(CORNERS)]
set_input_transition [lindex $clock_transitions 0] [get_ports clk_os]
set_input_transition [lindex $clock_transitions 1] [get_ports clk_cfg]

# Test controls
# test_mode and scan_en are high in shift, so each clock mux passes clk_os
# and every scan flop takes SI. The gated arc of each mux is disabled, as the
# bypass arc is in the function views.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_disable_timing -from A1 -to Y [get_cells {u_divider/u_mux_h/u_ao u_divider/u_mux_q/u_ao}]

# On-chip variation
# As in each mode's constraints. write_timing_model sets the derates aside,
# and flow/write_views.tcl moves the model's check arcs by what they cost.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
