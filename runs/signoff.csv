name,figure,value
ewc,bench_cycles,6169
ewc,bench_dense_pixels_per_clock,2.015
ewc,bench_dense_record_port_use,0.994
ewc,bench_issue_overhead_cycles,767
ewc,bench_latency_cycles,531
ewc,bench_pixels_per_clock,4
ewc,bench_power_from_ns,3921
ewc,bench_power_to_ns,34841
ewc,cell_area_um2,783545
ewc,core_area_um2,2.66726e+06
ewc,die_area_um2,2.74519e+06
ewc,excepted_endpoints,4
ewc,exceptions,8
ewc,hold_slack_ns,0.082041
ewc,max_delays_ns,7.04
ewc,period_ns,7.04
ewc,power_mw,89.643
ewc,setup_slack_ns,0.155241
ewc,synth_cells,45728
ewc,timed_endpoints,23954
ewc,wire_length_um,2.43452e+06
