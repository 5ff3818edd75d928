name,figure,value
cdfa,bench_cycles,63045
cdfa,bench_decision_cycles,8
cdfa,bench_lane_rate,1
cdfa,bench_score_slices,8
cdfa,bench_stall_lane_rate,0.6652
cdfa,bench_stall_token_rate,0.109
cdfa,bench_sweep_cycles,6144
cdfa,bench_sweep_latency,3
cdfa,bench_token_rate,2
cdfa,cell_area_um2,21235.6
cdfa,core_area_um2,144174
cdfa,die_area_um2,147493
cdfa,die_aspect_ratio,1.24263
cdfa,excepted_endpoints,2968
cdfa,exceptions,7
cdfa,hold_slack_ns,0.00272
cdfa,max_delays_ns,10.952
cdfa,period_ns,0.952
cdfa,power_mw,349.581
cdfa,setup_slack_ns,0.00718
cdfa,sweep_slice_cycles,49152
cdfa,synth_cells,111889
cdfa,timed_endpoints,111552
cdfa,wire_length_um,2.57425e+06
cdfa_eco,bench_cycles,63045
cdfa_eco,bench_decision_cycles,8
cdfa_eco,bench_lane_rate,1
cdfa_eco,bench_score_slices,8
cdfa_eco,bench_stall_lane_rate,0.6652
cdfa_eco,bench_stall_token_rate,0.109
cdfa_eco,bench_sweep_cycles,6144
cdfa_eco,bench_sweep_latency,3
cdfa_eco,bench_token_rate,2
cdfa_eco,cell_area_um2,21136.4
cdfa_eco,core_area_um2,144174
cdfa_eco,die_area_um2,147493
cdfa_eco,die_aspect_ratio,1.24263
cdfa_eco,excepted_endpoints,3028
cdfa_eco,exceptions,7
cdfa_eco,hold_slack_ns,0.006487
cdfa_eco,max_delays_ns,10.952
cdfa_eco,period_ns,0.952
cdfa_eco,power_mw,349.813
cdfa_eco,setup_slack_ns,0.029859
cdfa_eco,sweep_slice_cycles,49152
cdfa_eco,synth_cells,112192
cdfa_eco,timed_endpoints,111624
cdfa_eco,wire_length_um,2.44733e+06
