# gomphrena_ec, functional mode (ps, fF)

set period_os 943.54
set period_h [expr {2 * $period_os}]
set period_q [expr {4 * $period_os}]
set period_cfg 10000

# Clocks
create_clock -name clk_os -period $period_os [get_ports clk_os]
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]

# The top's own divider, as in each partition: clk_h pulses on every second
# clk_os rising edge, clk_q on every fourth.
create_generated_clock -name clk_h -source [get_ports clk_os] -edges {1 2 5} \
    [get_pins u_divider/u_gate_h/u_icg/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_os] -edges {1 2 9} \
    [get_pins u_divider/u_gate_q/u_icg/GCLK]

# Test controls
# test_mode is low in function, so each clock mux passes its gate's clock.
set_case_analysis 0 [get_ports test_mode]

# The bypass muxes never pass clk_os (their B1 input) in function, but OpenSTA
# builds its clock network without case analysis and would give every divided
# register clk_os as a second clock. Disable that arc of each mux.
set_disable_timing -from B1 -to Y [get_cells {u_divider/u_mux_h/u_ao u_divider/u_mux_q/u_ao}]

# scan_en is low in function: every scan flop takes D, and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# scan_in is held low in function (Gomphrena-EC interface, Top-level ports). With scan_en low no
# register takes it, yet each partition's abstract still checks its scan_in
# pins against clk_os, which made the long wires from the west pins to the far
# partitions the worst functional paths. Shift mode times those wires.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $period_os}] [get_clocks clk_os]
set_clock_uncertainty -setup [expr {0.03 * $period_h}] [get_clocks clk_h]
set_clock_uncertainty -setup [expr {0.03 * $period_q}] [get_clocks clk_q]
set_clock_uncertainty -setup [expr {0.03 * $period_cfg}] [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Drivers and loads
set clocked_inputs [get_ports {div_sync in_adc[*] in_ref[*] in_strobe[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clocked_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_os clk_cfg rst_n rst_cfg_n}]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Converter data and alignment on clk_os
set on_os [at_mean_arrival clk_os]
set converter_inputs [get_ports {div_sync in_adc[*] in_ref[*] in_strobe[*]}]
set_input_delay {*}$on_os -max 380 $converter_inputs
set_input_delay {*}$on_os -min 0 $converter_inputs

# Decimated outputs on clk_q
set on_q [at_mean_arrival clk_q]
set line_outputs [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$on_q -max 1700 $line_outputs
set_output_delay {*}$on_q -min 0 $line_outputs

# Register port on clk_cfg
set on_cfg [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$on_cfg -max 5000 $cfg_inputs
set_input_delay {*}$on_cfg -min 0 $cfg_inputs
set_output_delay {*}$on_cfg -max 5000 $cfg_outputs
set_output_delay {*}$on_cfg -min 0 $cfg_outputs

# Scan ports: chains 0 to 17 run on the clk_os family, chain 18 on clk_cfg.
# Function does not use them, so they get 40% of the period outside.
set scan_os_inputs {}
set scan_os_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend scan_os_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_os_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$on_os -max [expr {0.4 * $period_os}] $scan_os_inputs
set_input_delay {*}$on_os -min 0 $scan_os_inputs
set_output_delay {*}$on_os -max [expr {0.4 * $period_os}] $scan_os_outputs
set_output_delay {*}$on_os -min 0 $scan_os_outputs
set_input_delay {*}$on_cfg -max [expr {0.4 * $period_cfg}] [get_ports {scan_in[18]}]
set_input_delay {*}$on_cfg -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$on_cfg -max [expr {0.4 * $period_cfg}] [get_ports {scan_out[18]}]
set_output_delay {*}$on_cfg -min 0 [get_ports {scan_out[18]}]

# Asynchronous resets
# rst_n and rst_cfg_n are asynchronous at their pins and go straight into
# two-flop synchronizers. Bound each to one period of its synchronizer's clock
# and drop the hold check, which means nothing for an asynchronous input.
set_max_delay -ignore_clock_latency $period_os -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $period_cfg -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# Register access crossings between clk_cfg and clk_h
# The request (and acknowledge) passes a two-flop synchronizer, and the address,
# write data and read data are held for the whole four-phase handshake. The
# receiving side first uses the held data two of its own clock edges after the
# synchronizer's first stage can see the request, so bounding every crossing
# path to one period of the receiving clock leaves it settled with a period to spare.
set_max_delay -ignore_clock_latency $period_h -from [get_clocks clk_cfg] -to [get_clocks clk_h]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_h]

# Same handshake, from the engine back to the register block (acknowledge and read data).
set_max_delay -ignore_clock_latency $period_cfg -from [get_clocks clk_h] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks clk_cfg]
