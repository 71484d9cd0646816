name,figure,value
hopacq,bench_correlation_interval_cycles,32
hopacq,bench_cycles,137547
hopacq,bench_retune_latency_cycles,264
hopacq,bench_traffic_end_ns,760804
hopacq,bench_traffic_start_ns,117512
hopacq,cell_area_um2,781233
hopacq,core_area_um2,6.91482e+06
hopacq,die_area_um2,6.98793e+06
hopacq,excepted_endpoints,8
hopacq,exceptions,8
hopacq,hold_slack_ns,0.059578
hopacq,max_delays_ns,6.51
hopacq,period_ns,6.51
hopacq,power_mw,103.087
hopacq,setup_slack_ns,0.764261
hopacq,synth_cells,32255
hopacq,timed_endpoints,33707
hopacq,wire_length_um,3.06817e+06
hopacq-172,bench_correlation_interval_cycles,32
hopacq-172,bench_cycles,137547
hopacq-172,bench_retune_latency_cycles,264
hopacq-172,bench_traffic_end_ns,760804
hopacq-172,bench_traffic_start_ns,117512
hopacq-172,cell_area_um2,781233
hopacq-172,core_area_um2,6.91482e+06
hopacq-172,die_area_um2,6.98793e+06
hopacq-172,excepted_endpoints,8
hopacq-172,exceptions,8
hopacq-172,hold_slack_ns,0.059578
hopacq-172,max_delays_ns,5.787
hopacq-172,period_ns,5.787
hopacq-172,power_mw,115.941
hopacq-172,setup_slack_ns,0.13896
hopacq-172,synth_cells,32255
hopacq-172,timed_endpoints,33707
hopacq-172,wire_length_um,3.06817e+06
hopacq_corr,bench_correlation_interval_cycles,32
hopacq_corr,bench_cycles,137547
hopacq_corr,bench_retune_latency_cycles,264
hopacq_corr,bench_traffic_end_ns,760804
hopacq_corr,bench_traffic_start_ns,117512
hopacq_corr,cell_area_um2,420819
hopacq_corr,core_area_um2,1.11907e+06
hopacq_corr,die_area_um2,1.14494e+06
hopacq_corr,excepted_endpoints,0
hopacq_corr,exceptions,4
hopacq_corr,hold_slack_ns,0.08305
hopacq_corr,period_ns,6.51
hopacq_corr,power_mw,20.0396
hopacq_corr,setup_slack_ns,0.80011
hopacq_corr,synth_cells,22714
hopacq_corr,timed_endpoints,14081
hopacq_corr,wire_length_um,1.4626e+06
hopacq_corr-172,bench_correlation_interval_cycles,32
hopacq_corr-172,bench_cycles,137547
hopacq_corr-172,bench_retune_latency_cycles,264
hopacq_corr-172,bench_traffic_end_ns,760804
hopacq_corr-172,bench_traffic_start_ns,117512
hopacq_corr-172,cell_area_um2,420819
hopacq_corr-172,core_area_um2,1.11907e+06
hopacq_corr-172,die_area_um2,1.14494e+06
hopacq_corr-172,excepted_endpoints,0
hopacq_corr-172,exceptions,4
hopacq_corr-172,hold_slack_ns,0.08305
hopacq_corr-172,period_ns,5.787
hopacq_corr-172,power_mw,22.5386
hopacq_corr-172,setup_slack_ns,0.077111
hopacq_corr-172,synth_cells,22714
hopacq_corr-172,timed_endpoints,14081
hopacq_corr-172,wire_length_um,1.4626e+06
