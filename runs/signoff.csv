name,figure,value
ec_line,bench_os_cycles_per_output,20
ec_line,cell_area_um2,3710.25
ec_line,core_area_um2,7158.9
ec_line,die_area_um2,7552.67
ec_line,excepted_endpoints,0
ec_line,exceptions,5
ec_line,hold_slack_ns,0.010475
ec_line,period_ns,0.94354
ec_line,power_mw,11.4352
ec_line,setup_slack_ns,0.049077
ec_line,synth_cells,26477
ec_line,timed_endpoints,12090
ec_line,wire_length_um,87630.2
