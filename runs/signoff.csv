name,figure,value
hopacq,bench_correlation_interval_cycles,32
hopacq,bench_cycles,138059
hopacq,bench_retune_latency_cycles,264
hopacq,bench_traffic_end_ns,764137
hopacq,bench_traffic_start_ns,120845
hopacq,cell_area_um2,784616
hopacq,core_area_um2,6.91482e+06
hopacq,die_area_um2,6.98793e+06
hopacq,excepted_endpoints,8
hopacq,exceptions,8
hopacq,hold_slack_ns,0.073502
hopacq,max_delays_ns,6.51
hopacq,period_ns,6.51
hopacq,power_mw,98.8733
hopacq,setup_slack_ns,0.428678
hopacq,synth_cells,32171
hopacq,timed_endpoints,33707
hopacq,wire_length_um,3.12443e+06
hopacq_corr,bench_correlation_interval_cycles,32
hopacq_corr,bench_cycles,138059
hopacq_corr,bench_retune_latency_cycles,264
hopacq_corr,bench_traffic_end_ns,764137
hopacq_corr,bench_traffic_start_ns,120845
hopacq_corr,cell_area_um2,412792
hopacq_corr,core_area_um2,1.11907e+06
hopacq_corr,die_area_um2,1.14494e+06
hopacq_corr,excepted_endpoints,0
hopacq_corr,exceptions,4
hopacq_corr,hold_slack_ns,0.067952
hopacq_corr,period_ns,6.51
hopacq_corr,power_mw,18.9775
hopacq_corr,setup_slack_ns,0.220683
hopacq_corr,synth_cells,22591
hopacq_corr,timed_endpoints,14016
hopacq_corr,wire_length_um,1.37969e+06
