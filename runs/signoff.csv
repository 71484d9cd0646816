name,figure,value
hopacq,bench_correlation_interval_cycles,32
hopacq,bench_cycles,138059
hopacq,bench_retune_latency_cycles,264
hopacq,bench_traffic_end_ns,764137
hopacq,bench_traffic_start_ns,120845
hopacq,cell_area_um2,820717
hopacq,core_area_um2,6.91482e+06
hopacq,die_area_um2,6.98793e+06
hopacq,excepted_endpoints,8
hopacq,exceptions,8
hopacq,hold_slack_ns,0.064218
hopacq,max_delays_ns,6.51
hopacq,period_ns,6.51
hopacq,power_mw,134.828
hopacq,setup_slack_ns,0.351962
hopacq,synth_cells,37055
hopacq,timed_endpoints,33475
hopacq,wire_length_um,3.2636e+06
hopacq_corr,bench_correlation_interval_cycles,32
hopacq_corr,bench_cycles,138059
hopacq_corr,bench_retune_latency_cycles,264
hopacq_corr,bench_traffic_end_ns,764137
hopacq_corr,bench_traffic_start_ns,120845
hopacq_corr,cell_area_um2,421260
hopacq_corr,core_area_um2,1.11907e+06
hopacq_corr,die_area_um2,1.14494e+06
hopacq_corr,excepted_endpoints,0
hopacq_corr,exceptions,4
hopacq_corr,hold_slack_ns,0.077759
hopacq_corr,period_ns,6.51
hopacq_corr,power_mw,22.6984
hopacq_corr,setup_slack_ns,0.299767
hopacq_corr,synth_cells,23272
hopacq_corr,timed_endpoints,13964
hopacq_corr,wire_length_um,1.43986e+06
