# ec_line, constraints for the timing views that the top reads (ps, fF)

set period_os 943.54

# Clock
# A timing model cannot carry a clock that is generated inside the block, so
# clk_h and clk_q are not defined here and clk_os passes through the divider's
# clock gates: every register of the partition is timed on clk_os. With the
# generated clocks, the coefficient port (clk_h) and the output port (clk_q)
# would have no arcs in the model and the top's registers on them would be
# unconstrained. Every clk_h and clk_q edge is also a clk_os edge, so the top
# times those paths in one clk_os period, which is stricter than their real
# two or four periods.
#
# The clock port has no driving cell, because write_timing_model would count
# that cell's delay into every arc, and the top times its own clock driver.
create_clock -name clk_os -period $period_os [get_ports clk_os]

# The model is characterised at the clock slew that the top's tree gives the
# partition's pin, from 36 to 38 ps at the slow corner, 29 to 30 at typical
# and 25 to 27 at fast (run r13). At an ideal edge every arc came about 9 ps
# earlier at the slow corner, the first clock buffer's delay, which made the
# views optimistic on the outputs and on hold at the inputs.
set clock_transition [dict get {slow 37 typical 29 fast 26} $::env(CORNERS)]
set_input_transition $clock_transition [get_ports clk_os]

# Test controls
# test_mode and scan_en are low in function, so each divider gate follows its
# enable and each clock mux passes its gate. The bypass arc of each mux is
# disabled, so that no register sees clk_os both through its gate and around it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_disable_timing -from B1 -to Y [get_cells {u_divider/u_mux_h/u_ao u_divider/u_mux_q/u_ao}]

# On-chip variation
# As in each mode's constraints. write_timing_model sets the derates aside,
# and flow/write_views.tcl moves the model's check arcs by what they cost.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
