name,figure,value
hop_port_ew,bench_cycles,7526
hop_port_ew,bench_flits_per_kcycle,1000
hop_port_ew,bench_power_window_end_ns,6641
hop_port_ew,bench_power_window_start_ns,4757
hop_port_ew,bench_single_vc_flits_per_kcycle,860
hop_port_ew,bench_zero_load_latency_cycles,11
hop_port_ew,cell_area_um2,2922.14
hop_port_ew,core_area_um2,7400.81
hop_port_ew,die_area_um2,7618.92
hop_port_ew,excepted_endpoints,0
hop_port_ew,exceptions,2
hop_port_ew,hold_slack_ns,0.004348
hop_port_ew,period_ns,0.941
hop_port_ew,power_mw,17.0884
hop_port_ew,setup_slack_ns,0.006654
hop_port_ew,synth_cells,14920
hop_port_ew,timed_endpoints,16634
hop_port_ew,wire_length_um,136857
hop_port_ns,bench_cycles,7526
hop_port_ns,bench_flits_per_kcycle,1000
hop_port_ns,bench_power_window_end_ns,6641
hop_port_ns,bench_power_window_start_ns,4757
hop_port_ns,bench_single_vc_flits_per_kcycle,860
hop_port_ns,bench_zero_load_latency_cycles,11
hop_port_ns,cell_area_um2,2920.65
hop_port_ns,core_area_um2,7400.81
hop_port_ns,die_area_um2,7618.92
hop_port_ns,excepted_endpoints,0
hop_port_ns,exceptions,2
hop_port_ns,hold_slack_ns,0.007711
hop_port_ns,period_ns,0.941
hop_port_ns,power_mw,16.9995
hop_port_ns,setup_slack_ns,0.003636
hop_port_ns,synth_cells,14920
hop_port_ns,timed_endpoints,16752
hop_port_ns,wire_length_um,132806
router_top,bench_cycles,7526
router_top,bench_flits_per_kcycle,1000
router_top,bench_power_window_end_ns,6641
router_top,bench_power_window_start_ns,4757
router_top,bench_single_vc_flits_per_kcycle,860
router_top,bench_zero_load_latency_cycles,11
router_top,cell_area_um2,6394.29
router_top,core_area_um2,46842.6
router_top,die_area_um2,46842.6
router_top,excepted_endpoints,477
router_top,exceptions,14
router_top,hold_slack_ns,0.007597
router_top,max_delays_ns,13.441
router_top,period_ns,0.941
router_top,power_mw,99.2827
router_top,setup_slack_ns,0.010946
router_top,synth_cells,38131
router_top,timed_endpoints,43720
router_top,wire_length_um,414527
