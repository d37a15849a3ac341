name,figure,value
tone_engine,bench_latency_cycles,16
tone_engine,bench_pixels_per_kilocycle,1000
tone_engine,bench_traffic_end_ns,107362
tone_engine,bench_traffic_start_ns,65205
tone_engine,cell_area_um2,8525.03
tone_engine,core_area_um2,19737.4
tone_engine,die_area_um2,21288.2
tone_engine,excepted_endpoints,366
tone_engine,exceptions,16
tone_engine,hold_slack_ns,0.010586
tone_engine,max_delays_ns,5.941
tone_engine,period_ns,0.941
tone_engine,power_mw,92.1697
tone_engine,setup_slack_ns,0.056417
tone_engine,synth_cells,41953
tone_engine,timed_endpoints,49128
tone_engine,wire_length_um,529475
tone_engine_1200,bench_latency_cycles,16
tone_engine_1200,bench_pixels_per_kilocycle,1000
tone_engine_1200,bench_traffic_end_ns,102514
tone_engine_1200,bench_traffic_start_ns,65195
tone_engine_1200,cell_area_um2,8607.86
tone_engine_1200,core_area_um2,19737.4
tone_engine_1200,die_area_um2,21288.2
tone_engine_1200,excepted_endpoints,366
tone_engine_1200,exceptions,16
tone_engine_1200,hold_slack_ns,0.011633
tone_engine_1200,max_delays_ns,5.833
tone_engine_1200,period_ns,0.833
tone_engine_1200,power_mw,100.277
tone_engine_1200,setup_slack_ns,0.053902
tone_engine_1200,synth_cells,42223
tone_engine_1200,timed_endpoints,49128
tone_engine_1200,wire_length_um,506871
tone_engine_2to1,bench_latency_cycles,16
tone_engine_2to1,bench_pixels_per_kilocycle,1000
tone_engine_2to1,bench_traffic_end_ns,107362
tone_engine_2to1,bench_traffic_start_ns,65205
tone_engine_2to1,cell_area_um2,8588.09
tone_engine_2to1,core_area_um2,19916.5
tone_engine_2to1,die_area_um2,21230.3
tone_engine_2to1,excepted_endpoints,366
tone_engine_2to1,exceptions,16
tone_engine_2to1,hold_slack_ns,0.010437
tone_engine_2to1,max_delays_ns,5.941
tone_engine_2to1,period_ns,0.941
tone_engine_2to1,power_mw,91.5231
tone_engine_2to1,setup_slack_ns,0.055236
tone_engine_2to1,synth_cells,41954
tone_engine_2to1,timed_endpoints,49728
tone_engine_2to1,wire_length_um,407278
tone_engine_2to1_b,bench_latency_cycles,16
tone_engine_2to1_b,bench_pixels_per_kilocycle,1000
tone_engine_2to1_b,bench_traffic_end_ns,107362
tone_engine_2to1_b,bench_traffic_start_ns,65205
tone_engine_2to1_b,cell_area_um2,8480.27
tone_engine_2to1_b,core_area_um2,19916.5
tone_engine_2to1_b,die_area_um2,21230.3
tone_engine_2to1_b,excepted_endpoints,366
tone_engine_2to1_b,exceptions,16
tone_engine_2to1_b,hold_slack_ns,0.012543
tone_engine_2to1_b,max_delays_ns,5.941
tone_engine_2to1_b,period_ns,0.941
tone_engine_2to1_b,power_mw,58.099
tone_engine_2to1_b,setup_slack_ns,0.060666
tone_engine_2to1_b,synth_cells,42106
tone_engine_2to1_b,timed_endpoints,49856
tone_engine_2to1_b,wire_length_um,411053
tone_engine_2to1_eco2,bench_latency_cycles,16
tone_engine_2to1_eco2,bench_pixels_per_kilocycle,1000
tone_engine_2to1_eco2,bench_traffic_end_ns,107362
tone_engine_2to1_eco2,bench_traffic_start_ns,65205
tone_engine_2to1_eco2,cell_area_um2,8588.09
tone_engine_2to1_eco2,core_area_um2,19916.5
tone_engine_2to1_eco2,die_area_um2,21230.3
tone_engine_2to1_eco2,excepted_endpoints,366
tone_engine_2to1_eco2,exceptions,16
tone_engine_2to1_eco2,hold_slack_ns,0.01053
tone_engine_2to1_eco2,max_delays_ns,5.941
tone_engine_2to1_eco2,period_ns,0.941
tone_engine_2to1_eco2,power_mw,91.5238
tone_engine_2to1_eco2,setup_slack_ns,0.055235
tone_engine_2to1_eco2,synth_cells,41962
tone_engine_2to1_eco2,timed_endpoints,49732
tone_engine_2to1_eco2,wire_length_um,407666
tone_engine_compact,bench_latency_cycles,16
tone_engine_compact,bench_pixels_per_kilocycle,1000
tone_engine_compact,bench_traffic_end_ns,107362
tone_engine_compact,bench_traffic_start_ns,65205
tone_engine_compact,cell_area_um2,8544.14
tone_engine_compact,core_area_um2,18124.9
tone_engine_compact,die_area_um2,19575
tone_engine_compact,excepted_endpoints,366
tone_engine_compact,exceptions,16
tone_engine_compact,hold_slack_ns,0.008785
tone_engine_compact,max_delays_ns,5.941
tone_engine_compact,period_ns,0.941
tone_engine_compact,power_mw,58.0694
tone_engine_compact,setup_slack_ns,0.060284
tone_engine_compact,synth_cells,42375
tone_engine_compact,timed_endpoints,49692
tone_engine_compact,wire_length_um,433922
tone_engine_compact_b,bench_latency_cycles,16
tone_engine_compact_b,bench_pixels_per_kilocycle,1000
tone_engine_compact_b,bench_traffic_end_ns,107362
tone_engine_compact_b,bench_traffic_start_ns,65205
tone_engine_compact_b,cell_area_um2,8518.95
tone_engine_compact_b,core_area_um2,18124.9
tone_engine_compact_b,die_area_um2,19575
tone_engine_compact_b,excepted_endpoints,366
tone_engine_compact_b,exceptions,16
tone_engine_compact_b,hold_slack_ns,0.011359
tone_engine_compact_b,max_delays_ns,5.941
tone_engine_compact_b,period_ns,0.941
tone_engine_compact_b,power_mw,58.3007
tone_engine_compact_b,setup_slack_ns,0.062246
tone_engine_compact_b,synth_cells,42375
tone_engine_compact_b,timed_endpoints,49740
tone_engine_compact_b,wire_length_um,437510
tone_engine_compact_c,bench_latency_cycles,16
tone_engine_compact_c,bench_pixels_per_kilocycle,1000
tone_engine_compact_c,bench_traffic_end_ns,107362
tone_engine_compact_c,bench_traffic_start_ns,65205
tone_engine_compact_c,cell_area_um2,8485.02
tone_engine_compact_c,core_area_um2,18124.9
tone_engine_compact_c,die_area_um2,19575
tone_engine_compact_c,excepted_endpoints,366
tone_engine_compact_c,exceptions,16
tone_engine_compact_c,hold_slack_ns,0.01069
tone_engine_compact_c,logic_power_mw,14.4724
tone_engine_compact_c,max_delays_ns,5.941
tone_engine_compact_c,period_ns,0.941
tone_engine_compact_c,power_mw,58.0256
tone_engine_compact_c,setup_slack_ns,0.060857
tone_engine_compact_c,synth_cells,42375
tone_engine_compact_c,timed_endpoints,49740
tone_engine_compact_c,wire_length_um,438422
tone_engine_eco1,bench_latency_cycles,16
tone_engine_eco1,bench_pixels_per_kilocycle,1000
tone_engine_eco1,bench_traffic_end_ns,107362
tone_engine_eco1,bench_traffic_start_ns,65205
tone_engine_eco1,cell_area_um2,8619.89
tone_engine_eco1,core_area_um2,19737.4
tone_engine_eco1,die_area_um2,21288.2
tone_engine_eco1,excepted_endpoints,366
tone_engine_eco1,exceptions,16
tone_engine_eco1,hold_slack_ns,0.007684
tone_engine_eco1,max_delays_ns,5.941
tone_engine_eco1,period_ns,0.941
tone_engine_eco1,power_mw,92.2487
tone_engine_eco1,setup_slack_ns,0.036125
tone_engine_eco1,synth_cells,41954
tone_engine_eco1,timed_endpoints,49620
tone_engine_eco1,wire_length_um,541300
tone_engine_lp,bench_latency_cycles,16
tone_engine_lp,bench_pixels_per_kilocycle,1000
tone_engine_lp,bench_traffic_end_ns,107362
tone_engine_lp,bench_traffic_start_ns,65205
tone_engine_lp,cell_area_um2,8625.27
tone_engine_lp,core_area_um2,19737.4
tone_engine_lp,die_area_um2,21288.2
tone_engine_lp,excepted_endpoints,366
tone_engine_lp,exceptions,16
tone_engine_lp,hold_slack_ns,0.007256
tone_engine_lp,max_delays_ns,5.941
tone_engine_lp,period_ns,0.941
tone_engine_lp,power_mw,58.1974
tone_engine_lp,setup_slack_ns,0.055268
tone_engine_lp,synth_cells,42375
tone_engine_lp,timed_endpoints,49692
tone_engine_lp,wire_length_um,454330
