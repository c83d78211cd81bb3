name,figure,value
hop_port_ew,bench_cycles,7504
hop_port_ew,bench_flits_per_kcycle,1000
hop_port_ew,bench_power_window_end_ns,6620
hop_port_ew,bench_power_window_start_ns,4736
hop_port_ew,bench_single_vc_flits_per_kcycle,860
hop_port_ew,bench_zero_load_latency_cycles,11
hop_port_ew,cell_area_um2,2888.92
hop_port_ew,core_area_um2,7400.81
hop_port_ew,die_area_um2,7618.92
hop_port_ew,excepted_endpoints,0
hop_port_ew,exceptions,2
hop_port_ew,hold_slack_ns,0.007902
hop_port_ew,period_ns,0.941
hop_port_ew,power_mw,16.9846
hop_port_ew,setup_slack_ns,0.007882
hop_port_ew,synth_cells,14971
hop_port_ew,timed_endpoints,16644
hop_port_ew,wire_length_um,143133
hop_port_ns,bench_cycles,7504
hop_port_ns,bench_flits_per_kcycle,1000
hop_port_ns,bench_power_window_end_ns,6620
hop_port_ns,bench_power_window_start_ns,4736
hop_port_ns,bench_single_vc_flits_per_kcycle,860
hop_port_ns,bench_zero_load_latency_cycles,11
hop_port_ns,cell_area_um2,2944.8
hop_port_ns,core_area_um2,7400.81
hop_port_ns,die_area_um2,7618.92
hop_port_ns,excepted_endpoints,0
hop_port_ns,exceptions,2
hop_port_ns,hold_slack_ns,0.005249
hop_port_ns,period_ns,0.941
hop_port_ns,power_mw,17.2465
hop_port_ns,setup_slack_ns,0.008711
hop_port_ns,synth_cells,14971
hop_port_ns,timed_endpoints,16830
hop_port_ns,wire_length_um,140547
router_top,bench_cycles,7504
router_top,bench_flits_per_kcycle,1000
router_top,bench_power_window_end_ns,6620
router_top,bench_power_window_start_ns,4736
router_top,bench_single_vc_flits_per_kcycle,860
router_top,bench_zero_load_latency_cycles,11
router_top,cell_area_um2,6387.43
router_top,core_area_um2,46842.6
router_top,die_area_um2,46842.6
router_top,excepted_endpoints,477
router_top,exceptions,14
router_top,hold_slack_ns,-0.000644
router_top,max_delays_ns,13.441
router_top,period_ns,0.941
router_top,power_mw,99.0459
router_top,setup_slack_ns,-0.008537
router_top,synth_cells,37851
router_top,timed_endpoints,43741
router_top,wire_length_um,417830
