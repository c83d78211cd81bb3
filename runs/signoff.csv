name,figure,value
hop_port_ew,bench_cycles,7504
hop_port_ew,bench_flits_per_kcycle,1000
hop_port_ew,bench_power_window_end_ns,6620
hop_port_ew,bench_power_window_start_ns,4736
hop_port_ew,bench_single_vc_flits_per_kcycle,860
hop_port_ew,bench_zero_load_latency_cycles,11
hop_port_ew,cell_area_um2,2884.89
hop_port_ew,core_area_um2,7400.81
hop_port_ew,die_area_um2,7618.92
hop_port_ew,excepted_endpoints,0
hop_port_ew,exceptions,2
hop_port_ew,hold_slack_ns,0.007711
hop_port_ew,period_ns,0.941
hop_port_ew,power_mw,16.9818
hop_port_ew,setup_slack_ns,0.009142
hop_port_ew,synth_cells,14971
hop_port_ew,timed_endpoints,16628
hop_port_ew,wire_length_um,143023
hop_port_ns,bench_cycles,7504
hop_port_ns,bench_flits_per_kcycle,1000
hop_port_ns,bench_power_window_end_ns,6620
hop_port_ns,bench_power_window_start_ns,4736
hop_port_ns,bench_single_vc_flits_per_kcycle,860
hop_port_ns,bench_zero_load_latency_cycles,11
hop_port_ns,cell_area_um2,2933.76
hop_port_ns,core_area_um2,7463.79
hop_port_ns,die_area_um2,7683.31
hop_port_ns,excepted_endpoints,0
hop_port_ns,exceptions,2
hop_port_ns,hold_slack_ns,0.000147
hop_port_ns,period_ns,0.941
hop_port_ns,power_mw,17.151
hop_port_ns,setup_slack_ns,0.00379
hop_port_ns,synth_cells,14971
hop_port_ns,timed_endpoints,16786
hop_port_ns,wire_length_um,140961
router_top,bench_cycles,7504
router_top,bench_flits_per_kcycle,1000
router_top,bench_power_window_end_ns,6620
router_top,bench_power_window_start_ns,4736
router_top,bench_single_vc_flits_per_kcycle,860
router_top,bench_zero_load_latency_cycles,11
router_top,cell_area_um2,6385.37
router_top,core_area_um2,47122.6
router_top,die_area_um2,47122.6
router_top,excepted_endpoints,477
router_top,exceptions,14
router_top,hold_slack_ns,0.006825
router_top,max_delays_ns,13.441
router_top,period_ns,0.941
router_top,power_mw,99.2258
router_top,setup_slack_ns,0.017831
router_top,synth_cells,38334
router_top,timed_endpoints,43738
router_top,wire_length_um,425242
