name,figure,value
ec_line,bench_os_cycles_per_output,20
ec_line,cell_area_um2,3689.19
ec_line,core_area_um2,6429.2
ec_line,die_area_um2,6802.44
ec_line,excepted_endpoints,0
ec_line,exceptions,5
ec_line,hold_slack_ns,0.010146
ec_line,period_ns,0.94354
ec_line,power_mw,11.4595
ec_line,setup_slack_ns,0.047603
ec_line,synth_cells,26477
ec_line,timed_endpoints,12090
ec_line,wire_length_um,88071.4
gomphrena_ec,bench_os_cycles_per_output,20
gomphrena_ec,cell_area_um2,3050.4
gomphrena_ec,core_area_um2,45761.7
gomphrena_ec,die_area_um2,45999.1
gomphrena_ec,excepted_endpoints,292
gomphrena_ec,exceptions,20
gomphrena_ec,hold_slack_ns,0.012514
gomphrena_ec,max_delays_ns,12.8306
gomphrena_ec,period_ns,0.94354
gomphrena_ec,power_mw,105.357
gomphrena_ec,setup_slack_ns,0.076059
gomphrena_ec,synth_cells,19104
gomphrena_ec,timed_endpoints,12093
gomphrena_ec,wire_length_um,189211
