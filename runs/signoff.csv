name,figure,value
hull_txbf,bench_cycles,51640
hull_txbf,bench_cycles_per_code,2
hull_txbf,bench_line_interval_cycles,2156.7
hull_txbf,bench_line_load_cycles,21
hull_txbf,bench_line_reload_cycles,17
hull_txbf,bench_peak_end_ns,336182
hull_txbf,bench_peak_start_ns,272384
hull_txbf,bench_trigger_latency_cycles,13
hull_txbf,bench_trigger_latency_spread_cycles,0
hull_txbf,cell_area_um2,98496.5
hull_txbf,core_area_um2,1.01154e+07
hull_txbf,die_area_um2,1.01826e+07
hull_txbf,excepted_endpoints,2962
hull_txbf,exceptions,24
hull_txbf,hold_slack_ns,0.092356
hull_txbf,max_delays_ns,7.4
hull_txbf,period_ns,7.407
hull_txbf,power_mw,234.806
hull_txbf,setup_slack_ns,0.734242
hull_txbf,synth_cells,2745
hull_txbf,timed_endpoints,6565
hull_txbf,wire_length_um,901471
hull_txbf_taps,bench_cycles,51640
hull_txbf_taps,bench_cycles_per_code,2
hull_txbf_taps,bench_line_interval_cycles,2156.7
hull_txbf_taps,bench_line_load_cycles,21
hull_txbf_taps,bench_line_reload_cycles,17
hull_txbf_taps,bench_peak_end_ns,336182
hull_txbf_taps,bench_peak_start_ns,272384
hull_txbf_taps,bench_trigger_latency_cycles,13
hull_txbf_taps,bench_trigger_latency_spread_cycles,0
hull_txbf_taps,cell_area_um2,98496.5
hull_txbf_taps,core_area_um2,1.01154e+07
hull_txbf_taps,die_area_um2,1.01826e+07
hull_txbf_taps,excepted_endpoints,2962
hull_txbf_taps,exceptions,24
hull_txbf_taps,hold_slack_ns,0.09236
hull_txbf_taps,max_delays_ns,7.4
hull_txbf_taps,period_ns,7.407
hull_txbf_taps,power_mw,234.806
hull_txbf_taps,setup_slack_ns,0.734241
hull_txbf_taps,synth_cells,2745
hull_txbf_taps,timed_endpoints,6565
hull_txbf_taps,wire_length_um,901471
txbf_part,bench_cycles,51640
txbf_part,bench_cycles_per_code,2
txbf_part,bench_line_interval_cycles,2156.7
txbf_part,bench_line_load_cycles,21
txbf_part,bench_line_reload_cycles,17
txbf_part,bench_peak_end_ns,336182
txbf_part,bench_peak_start_ns,272384
txbf_part,bench_trigger_latency_cycles,13
txbf_part,bench_trigger_latency_spread_cycles,0
txbf_part,cell_area_um2,661026
txbf_part,core_area_um2,2.21744e+06
txbf_part,die_area_um2,2.24289e+06
txbf_part,excepted_endpoints,2272
txbf_part,exceptions,10
txbf_part,hold_slack_ns,0.026645
txbf_part,max_delays_ns,7.4
txbf_part,period_ns,7.407
txbf_part,power_mw,57.4017
txbf_part,setup_slack_ns,0.405755
txbf_part,synth_cells,26437
txbf_part,timed_endpoints,35146
txbf_part,wire_length_um,1.77744e+06
