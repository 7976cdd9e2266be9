name,figure,value
bulldog_var,bench_frame_cycles,22114
bulldog_var,cell_area_um2,373171
bulldog_var,core_area_um2,3.07255e+06
bulldog_var,die_area_um2,3.20798e+06
bulldog_var,excepted_endpoints,394
bulldog_var,exceptions,8
bulldog_var,hold_slack_ns,0.099643
bulldog_var,max_delays_ns,47.519
bulldog_var,period_ns,7.519
bulldog_var,power_mw,125.086
bulldog_var,setup_slack_ns,0.305513
bulldog_var,synth_cells,15898
bulldog_var,timed_endpoints,17254
bulldog_var,wire_length_um,1.92044e+06
bulldog_var_eco2,bench_frame_cycles,22114
bulldog_var_eco2,cell_area_um2,373171
bulldog_var_eco2,core_area_um2,3.07255e+06
bulldog_var_eco2,die_area_um2,3.20798e+06
bulldog_var_eco2,excepted_endpoints,398
bulldog_var_eco2,exceptions,8
bulldog_var_eco2,hold_slack_ns,0.099643
bulldog_var_eco2,max_delays_ns,47.519
bulldog_var_eco2,period_ns,7.519
bulldog_var_eco2,power_mw,125.086
bulldog_var_eco2,setup_slack_ns,0.305513
bulldog_var_eco2,synth_cells,15903
bulldog_var_eco2,timed_endpoints,17258
bulldog_var_eco2,wire_length_um,1.92083e+06
resolver_tile,bench_frame_cycles,22114
resolver_tile,cell_area_um2,261125
resolver_tile,core_area_um2,371988
resolver_tile,die_area_um2,398932
resolver_tile,excepted_endpoints,0
resolver_tile,exceptions,2
resolver_tile,hold_slack_ns,0.038061
resolver_tile,period_ns,7.519
resolver_tile,power_mw,23.2424
resolver_tile,setup_slack_ns,0.807266
resolver_tile,synth_cells,14570
resolver_tile,timed_endpoints,10954
resolver_tile,wire_length_um,706530
