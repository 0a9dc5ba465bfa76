name,figure,value
irsina_ntt,bench_transform_cycles,283
irsina_ntt,cell_area_um2,422249
irsina_ntt,core_area_um2,4.98288e+06
irsina_ntt,die_area_um2,5.03118e+06
irsina_ntt,excepted_endpoints,2164
irsina_ntt,exceptions,14
irsina_ntt,hold_slack_ns,0.050026
irsina_ntt,max_delays_ns,103.889
irsina_ntt,period_ns,13.889
irsina_ntt,power_mw,123.629
irsina_ntt,setup_slack_ns,0.603762
irsina_ntt,synth_cells,24728
irsina_ntt,timed_endpoints,47571
irsina_ntt,wire_length_um,2.30801e+06
irsina_ntt-eco,bench_transform_cycles,283
irsina_ntt-eco,cell_area_um2,422277
irsina_ntt-eco,core_area_um2,4.98288e+06
irsina_ntt-eco,die_area_um2,5.03118e+06
irsina_ntt-eco,eco_disturbance_pct,0.0335768
irsina_ntt-eco,excepted_endpoints,2164
irsina_ntt-eco,exceptions,14
irsina_ntt-eco,hold_slack_ns,0.167704
irsina_ntt-eco,max_delays_ns,103.333
irsina_ntt-eco,period_ns,13.333
irsina_ntt-eco,power_mw,126.873
irsina_ntt-eco,setup_slack_ns,0.10975
irsina_ntt-eco,synth_cells,24728
irsina_ntt-eco,timed_endpoints,47571
irsina_ntt-eco,wire_length_um,2.30808e+06
irsina_ntt-metal,bench_transform_cycles,283
irsina_ntt-metal,cell_area_um2,422277
irsina_ntt-metal,core_area_um2,4.98288e+06
irsina_ntt-metal,die_area_um2,5.03118e+06
irsina_ntt-metal,excepted_endpoints,2178
irsina_ntt-metal,exceptions,14
irsina_ntt-metal,hold_slack_ns,0.167397
irsina_ntt-metal,max_delays_ns,103.333
irsina_ntt-metal,period_ns,13.333
irsina_ntt-metal,power_mw,126.886
irsina_ntt-metal,setup_slack_ns,0.109749
irsina_ntt-metal,synth_cells,24697
irsina_ntt-metal,timed_endpoints,47598
irsina_ntt-metal,wire_length_um,2.31037e+06
irsina_ntt_b2,bench_transform_cycles,507
irsina_ntt_b2,cell_area_um2,312710
irsina_ntt_b2,core_area_um2,4.79084e+06
irsina_ntt_b2,die_area_um2,4.8382e+06
irsina_ntt_b2,excepted_endpoints,2136
irsina_ntt_b2,exceptions,14
irsina_ntt_b2,hold_slack_ns,0.117582
irsina_ntt_b2,max_delays_ns,103.889
irsina_ntt_b2,period_ns,13.889
irsina_ntt_b2,power_mw,111.504
irsina_ntt_b2,setup_slack_ns,0.526313
irsina_ntt_b2,synth_cells,17276
irsina_ntt_b2,timed_endpoints,38940
irsina_ntt_b2,wire_length_um,1.94541e+06
irsina_ntt_b2-eco,bench_transform_cycles,507
irsina_ntt_b2-eco,cell_area_um2,312722
irsina_ntt_b2-eco,core_area_um2,4.79084e+06
irsina_ntt_b2-eco,die_area_um2,4.8382e+06
irsina_ntt_b2-eco,eco_disturbance_pct,0.0993618
irsina_ntt_b2-eco,excepted_endpoints,2136
irsina_ntt_b2-eco,exceptions,14
irsina_ntt_b2-eco,hold_slack_ns,0.16342
irsina_ntt_b2-eco,max_delays_ns,103.333
irsina_ntt_b2-eco,period_ns,13.333
irsina_ntt_b2-eco,power_mw,114.024
irsina_ntt_b2-eco,setup_slack_ns,0.129418
irsina_ntt_b2-eco,synth_cells,17276
irsina_ntt_b2-eco,timed_endpoints,38940
irsina_ntt_b2-eco,wire_length_um,1.9455e+06
irsina_ntt_f80,bench_transform_cycles,283
irsina_ntt_f80,cell_area_um2,423778
irsina_ntt_f80,core_area_um2,4.98288e+06
irsina_ntt_f80,die_area_um2,5.03118e+06
irsina_ntt_f80,excepted_endpoints,2168
irsina_ntt_f80,exceptions,14
irsina_ntt_f80,hold_slack_ns,0.127143
irsina_ntt_f80,max_delays_ns,102.5
irsina_ntt_f80,period_ns,12.5
irsina_ntt_f80,power_mw,132.941
irsina_ntt_f80,setup_slack_ns,0.828561
irsina_ntt_f80,synth_cells,25377
irsina_ntt_f80,timed_endpoints,48147
irsina_ntt_f80,wire_length_um,2.33017e+06
irsina_ntt_lp,bench_transform_cycles,283
irsina_ntt_lp,cell_area_um2,424971
irsina_ntt_lp,core_area_um2,4.98288e+06
irsina_ntt_lp,die_area_um2,5.03118e+06
irsina_ntt_lp,excepted_endpoints,2162
irsina_ntt_lp,exceptions,14
irsina_ntt_lp,hold_slack_ns,0.061466
irsina_ntt_lp,max_delays_ns,103.333
irsina_ntt_lp,period_ns,13.333
irsina_ntt_lp,power_mw,114.2
irsina_ntt_lp,setup_slack_ns,0.403277
irsina_ntt_lp,synth_cells,24257
irsina_ntt_lp,timed_endpoints,48371
irsina_ntt_lp,wire_length_um,2.3779e+06
