name,figure,value
l2t_bank,bench_lookup_rate_pct,100
l2t_bank,bench_snoop_latency_cycles,8
l2t_bank,bench_stream_bank_rate_pct,75
l2t_bank,bench_uniform_lookup_rate_pct,65.65
l2t_bank,bench_workload_window_end_ns,37865.5
l2t_bank,bench_workload_window_start_ns,12863.5
l2t_bank,cell_area_um2,279773
l2t_bank,core_area_um2,1.33282e+06
l2t_bank,die_area_um2,1.34432e+06
l2t_bank,excepted_endpoints,0
l2t_bank,exceptions,4
l2t_bank,hold_slack_ns,0.156288
l2t_bank,period_ns,8.333
l2t_bank,power_mw,39.1851
l2t_bank,setup_slack_ns,0.640064
l2t_bank,synth_cells,16594
l2t_bank,timed_endpoints,10316
l2t_bank,wire_length_um,1.21014e+06
l2t_top,bench_lookup_rate_pct,100
l2t_top,bench_snoop_latency_cycles,8
l2t_top,bench_stream_bank_rate_pct,75
l2t_top,bench_uniform_lookup_rate_pct,65.65
l2t_top,bench_workload_window_end_ns,37865.5
l2t_top,bench_workload_window_start_ns,12863.5
l2t_top,cell_area_um2,237864
l2t_top,core_area_um2,6.89344e+06
l2t_top,die_area_um2,7.2e+06
l2t_top,excepted_endpoints,822
l2t_top,exceptions,21
l2t_top,hold_slack_ns,0.105143
l2t_top,max_delays_ns,24
l2t_top,period_ns,8.333
l2t_top,power_mw,178.32
l2t_top,setup_slack_ns,0.856033
l2t_top,synth_cells,5203
l2t_top,timed_endpoints,12171
l2t_top,wire_length_um,2.03743e+06
l2t_top_eco,bench_lookup_rate_pct,100
l2t_top_eco,bench_snoop_latency_cycles,8
l2t_top_eco,bench_stream_bank_rate_pct,75
l2t_top_eco,bench_uniform_lookup_rate_pct,65.65
l2t_top_eco,bench_workload_window_end_ns,37865.5
l2t_top_eco,bench_workload_window_start_ns,12863.5
l2t_top_eco,cell_area_um2,237864
l2t_top_eco,core_area_um2,6.89344e+06
l2t_top_eco,die_area_um2,7.2e+06
l2t_top_eco,excepted_endpoints,854
l2t_top_eco,exceptions,21
l2t_top_eco,hold_slack_ns,0.105143
l2t_top_eco,max_delays_ns,24
l2t_top_eco,period_ns,8.333
l2t_top_eco,power_mw,178.327
l2t_top_eco,setup_slack_ns,0.861744
l2t_top_eco,synth_cells,5386
l2t_top_eco,timed_endpoints,12267
l2t_top_eco,wire_length_um,2.04088e+06
