name,figure,value
ewc,bench_cycles,6169
ewc,bench_dense_pixels_per_clock,2.015
ewc,bench_dense_record_port_use,0.994
ewc,bench_issue_overhead_cycles,767
ewc,bench_latency_cycles,531
ewc,bench_pixels_per_clock,4
ewc,bench_power_from_ns,3921
ewc,bench_power_to_ns,34841
ewc,cell_area_um2,772642
ewc,core_area_um2,2.66726e+06
ewc,die_area_um2,2.74519e+06
ewc,excepted_endpoints,4
ewc,exceptions,8
ewc,hold_slack_ns,0.097291
ewc,max_delays_ns,7.04
ewc,period_ns,7.04
ewc,power_mw,89.9308
ewc,setup_slack_ns,0.068334
ewc,synth_cells,45459
ewc,timed_endpoints,23936
ewc,wire_length_um,2.38875e+06
ewc_window,bench_cycles,6169
ewc_window,bench_dense_pixels_per_clock,2.015
ewc_window,bench_dense_record_port_use,0.994
ewc_window,bench_issue_overhead_cycles,767
ewc_window,bench_latency_cycles,531
ewc_window,bench_pixels_per_clock,4
ewc_window,bench_power_from_ns,3921
ewc_window,bench_power_to_ns,34841
ewc_window,cell_area_um2,791133
ewc_window,core_area_um2,2.66726e+06
ewc_window,die_area_um2,2.74519e+06
ewc_window,excepted_endpoints,4
ewc_window,exceptions,8
ewc_window,hold_slack_ns,0.093613
ewc_window,max_delays_ns,7.04
ewc_window,period_ns,7.04
ewc_window,power_mw,90.343
ewc_window,setup_slack_ns,-1.25381
ewc_window,synth_cells,45374
ewc_window,timed_endpoints,24612
ewc_window,wire_length_um,2.58608e+06
