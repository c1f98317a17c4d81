# ec_line, scan shift constraints for the timing views (ps, fF)

set period_shift 10000

# Clock
# Every clock mux selects clk_os in shift. The clock port has no driving
# cell, because write_timing_model would count its delay into every arc.
create_clock -name clk_os -period $period_shift [get_ports clk_os]

# Clock slew at the pin, as in the function views
set clock_transition [dict get {slow 37 typical 29 fast 26} $::env(CORNERS)]
set_input_transition $clock_transition [get_ports clk_os]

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
