name,figure,value
rss_port,bench_flows_in_order,64
rss_port,bench_latency_max_cycles,16
rss_port,bench_port_gbps_min,332.64
rss_port,bench_uncontended_latency_max_cycles,15
rss_port,bench_window_end_ns,17213
rss_port,bench_window_start_ns,15213
rss_port,cell_area_um2,3434.52
rss_port,core_area_um2,7096.38
rss_port,die_area_um2,7842.87
rss_port,excepted_endpoints,332
rss_port,exceptions,26
rss_port,hold_slack_ns,0.005542
rss_port,max_delays_ns,1.4
rss_port,period_ns,1
rss_port,power_mw,21.9455
rss_port,setup_slack_ns,0.050267
rss_port,synth_cells,18699
rss_port,timed_endpoints,11220
rss_port,wire_length_um,123790
rss_top,bench_bank_runs_backlog_after_recovery_max,0
rss_top,bench_bank_runs_descriptors_per_cycle,1.18948
rss_top,bench_bank_runs_flows_in_order,64
rss_top,bench_bank_runs_late_backlog_max,0
rss_top,bench_bank_runs_late_descriptors_per_cycle,1.18502
rss_top,bench_bank_runs_late_port_gbps_min,200
rss_top,bench_bank_runs_port_gbps_min,200
rss_top,bench_bank_runs_recovery_cycles,1522
rss_top,bench_flows_in_order,64
rss_top,bench_latency_max_cycles,16
rss_top,bench_port_gbps_min,332.64
rss_top,bench_skewed_backlog_after_recovery_max,0
rss_top,bench_skewed_descriptors_per_cycle,1.19048
rss_top,bench_skewed_flows_in_order,64
rss_top,bench_skewed_full_rate_descriptors_per_cycle,2
rss_top,bench_skewed_full_rate_port_gbps_min,336
rss_top,bench_skewed_late_backlog_max,0
rss_top,bench_skewed_late_descriptors_per_cycle,1.19048
rss_top,bench_skewed_late_port_gbps_min,200
rss_top,bench_skewed_port_gbps_min,200
rss_top,bench_skewed_recovery_cycles,1088
rss_top,bench_uncontended_latency_max_cycles,15
rss_top,bench_window_end_ns,17213
rss_top,bench_window_start_ns,15213
rss_top,cell_area_um2,11275
rss_top,core_area_um2,79686.4
rss_top,die_area_um2,82372.5
rss_top,excepted_endpoints,348
rss_top,exceptions,27
rss_top,hold_slack_ns,0.000232
rss_top,max_delays_ns,1.6
rss_top,period_ns,1
rss_top,power_mw,190.546
rss_top,setup_slack_ns,0
rss_top,synth_cells,44779
rss_top,timed_endpoints,57816
rss_top,wire_length_um,553988
