name,figure,value
cluster,bench_cycles,14014
cluster,bench_drop_fill_lines_per_cycle,3.923
cluster,bench_drop_lines_per_cycle,7.38
cluster,bench_drop_window_cycles,555
cluster,bench_fill_beats_per_cycle,1
cluster,bench_lines_per_cycle,0.992
cluster,bench_lines_per_cycle_interleaved,0.985
cluster,bench_lines_per_cycle_lane_order,0.985
cluster,bench_window_end_ns,13559.5
cluster,bench_window_start_ns,1166.5
cluster,cell_area_um2,4934.22
cluster,core_area_um2,84554.7
cluster,die_area_um2,154149
cluster,excepted_endpoints,272
cluster,exceptions,10
cluster,hold_slack_ns,0.010376
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,180.505
cluster,setup_slack_ns,0.029103
cluster,synth_cells,21865
cluster,timed_endpoints,31664
cluster,wire_length_um,486297
cluster-eco,bench_cycles,14014
cluster-eco,bench_drop_fill_lines_per_cycle,3.923
cluster-eco,bench_drop_lines_per_cycle,7.38
cluster-eco,bench_drop_window_cycles,555
cluster-eco,bench_fill_beats_per_cycle,1
cluster-eco,bench_lines_per_cycle,0.992
cluster-eco,bench_lines_per_cycle_interleaved,0.985
cluster-eco,bench_lines_per_cycle_lane_order,0.985
cluster-eco,bench_window_end_ns,13559.5
cluster-eco,bench_window_start_ns,1166.5
cluster-eco,cell_area_um2,4934.22
cluster-eco,core_area_um2,84554.7
cluster-eco,die_area_um2,154149
cluster-eco,eco_disturbance_pct,0
cluster-eco,excepted_endpoints,272
cluster-eco,exceptions,10
cluster-eco,hold_slack_ns,0.010376
cluster-eco,max_delays_ns,1
cluster-eco,period_ns,1
cluster-eco,power_mw,180.664
cluster-eco,setup_slack_ns,0.029173
cluster-eco,synth_cells,21865
cluster-eco,timed_endpoints,31664
cluster-eco,wire_length_um,486297
cluster_fast,bench_cycles,14028
cluster_fast,bench_drop_fill_lines_per_cycle,3.923
cluster_fast,bench_drop_lines_per_cycle,7.38
cluster_fast,bench_drop_window_cycles,555
cluster_fast,bench_fill_beats_per_cycle,1
cluster_fast,bench_lines_per_cycle,0.992
cluster_fast,bench_lines_per_cycle_interleaved,0.985
cluster_fast,bench_lines_per_cycle_lane_order,0.985
cluster_fast,bench_window_end_ns,12351.9
cluster_fast,bench_window_start_ns,1074.3
cluster_fast,cell_area_um2,4695.4
cluster_fast,core_area_um2,84630.2
cluster_fast,die_area_um2,154483
cluster_fast,excepted_endpoints,311
cluster_fast,exceptions,11
cluster_fast,hold_slack_ns,0.006512
cluster_fast,max_delays_ns,0.909
cluster_fast,period_ns,0.909
cluster_fast,power_mw,198.446
cluster_fast,setup_slack_ns,0.053345
cluster_fast,synth_cells,21802
cluster_fast,timed_endpoints,31711
cluster_fast,wire_length_um,503383
cluster_fast-eco3,bench_cycles,14028
cluster_fast-eco3,bench_drop_fill_lines_per_cycle,3.923
cluster_fast-eco3,bench_drop_lines_per_cycle,7.38
cluster_fast-eco3,bench_drop_window_cycles,555
cluster_fast-eco3,bench_dropoff_lines_per_cycle,0.973
cluster_fast-eco3,bench_fill_beats_per_cycle,1
cluster_fast-eco3,bench_lines_per_cycle,0.992
cluster_fast-eco3,bench_lines_per_cycle_interleaved,0.985
cluster_fast-eco3,bench_lines_per_cycle_lane_order,0.985
cluster_fast-eco3,bench_window_end_ns,12351.9
cluster_fast-eco3,bench_window_start_ns,1074.3
cluster_fast-eco3,cell_area_um2,4695.4
cluster_fast-eco3,core_area_um2,84630.2
cluster_fast-eco3,die_area_um2,154483
cluster_fast-eco3,eco3_cells_added,0
cluster_fast-eco3,eco3_cells_moved,0
cluster_fast-eco3,eco3_cells_removed,0
cluster_fast-eco3,eco3_cells_resized,0
cluster_fast-eco3,excepted_endpoints,311
cluster_fast-eco3,exceptions,11
cluster_fast-eco3,hold_slack_ns,0.006512
cluster_fast-eco3,max_delays_ns,0.909
cluster_fast-eco3,period_ns,0.909
cluster_fast-eco3,power_mw,198.448
cluster_fast-eco3,setup_slack_ns,0.053345
cluster_fast-eco3,synth_cells,21977
cluster_fast-eco3,timed_endpoints,31711
cluster_fast-eco3,wire_length_um,503437
cluster_fast-eco4,bench_cycles,14028
cluster_fast-eco4,bench_drop_fill_lines_per_cycle,3.923
cluster_fast-eco4,bench_drop_lines_per_cycle,7.38
cluster_fast-eco4,bench_drop_window_cycles,555
cluster_fast-eco4,bench_dropoff_lines_per_cycle,0.973
cluster_fast-eco4,bench_fill_beats_per_cycle,1
cluster_fast-eco4,bench_lines_per_cycle,0.992
cluster_fast-eco4,bench_lines_per_cycle_interleaved,0.985
cluster_fast-eco4,bench_lines_per_cycle_lane_order,0.985
cluster_fast-eco4,bench_window_end_ns,12351.9
cluster_fast-eco4,bench_window_start_ns,1074.3
cluster_fast-eco4,cell_area_um2,4695.4
cluster_fast-eco4,core_area_um2,84630.2
cluster_fast-eco4,die_area_um2,154483
cluster_fast-eco4,eco4_cells_added,0
cluster_fast-eco4,eco4_cells_moved,0
cluster_fast-eco4,eco4_cells_removed,0
cluster_fast-eco4,eco4_cells_resized,0
cluster_fast-eco4,excepted_endpoints,311
cluster_fast-eco4,exceptions,11
cluster_fast-eco4,hold_slack_ns,0.006512
cluster_fast-eco4,max_delays_ns,0.909
cluster_fast-eco4,period_ns,0.909
cluster_fast-eco4,power_mw,198.449
cluster_fast-eco4,setup_slack_ns,0.053345
cluster_fast-eco4,synth_cells,22062
cluster_fast-eco4,timed_endpoints,31711
cluster_fast-eco4,wire_length_um,503428
lane,bench_cycles,14014
lane,bench_drop_fill_lines_per_cycle,3.923
lane,bench_drop_lines_per_cycle,7.38
lane,bench_drop_window_cycles,555
lane,bench_fill_beats_per_cycle,1
lane,bench_lines_per_cycle,0.992
lane,bench_lines_per_cycle_interleaved,0.985
lane,bench_lines_per_cycle_lane_order,0.985
lane,bench_window_end_ns,13559.5
lane,bench_window_start_ns,1166.5
lane,cell_area_um2,4126.42
lane,core_area_um2,19724.5
lane,die_area_um2,20352.7
lane,excepted_endpoints,304
lane,exceptions,10
lane,hold_slack_ns,0.007712
lane,max_delays_ns,1
lane,period_ns,1
lane,power_mw,38.8759
lane,setup_slack_ns,0.064767
lane,synth_cells,16782
lane,timed_endpoints,24012
lane,wire_length_um,227512
lane-eco,bench_cycles,14014
lane-eco,bench_drop_fill_lines_per_cycle,3.923
lane-eco,bench_drop_lines_per_cycle,7.38
lane-eco,bench_drop_window_cycles,555
lane-eco,bench_fill_beats_per_cycle,1
lane-eco,bench_lines_per_cycle,0.992
lane-eco,bench_lines_per_cycle_interleaved,0.985
lane-eco,bench_lines_per_cycle_lane_order,0.985
lane-eco,bench_window_end_ns,13559.5
lane-eco,bench_window_start_ns,1166.5
lane-eco,cell_area_um2,4152.09
lane-eco,core_area_um2,19724.5
lane-eco,die_area_um2,20352.7
lane-eco,eco_disturbance_pct,0.192967
lane-eco,excepted_endpoints,340
lane-eco,exceptions,10
lane-eco,hold_slack_ns,0.007543
lane-eco,max_delays_ns,1
lane-eco,period_ns,1
lane-eco,power_mw,38.9156
lane-eco,setup_slack_ns,0.059845
lane-eco,synth_cells,17094
lane-eco,timed_endpoints,24084
lane-eco,wire_length_um,229555
lane_fast,bench_cycles,14028
lane_fast,bench_drop_fill_lines_per_cycle,3.923
lane_fast,bench_drop_lines_per_cycle,7.38
lane_fast,bench_drop_window_cycles,555
lane_fast,bench_fill_beats_per_cycle,1
lane_fast,bench_lines_per_cycle,0.992
lane_fast,bench_lines_per_cycle_interleaved,0.985
lane_fast,bench_lines_per_cycle_lane_order,0.985
lane_fast,bench_window_end_ns,12351.9
lane_fast,bench_window_start_ns,1074.3
lane_fast,cell_area_um2,3866.32
lane_fast,core_area_um2,19842.2
lane_fast,die_area_um2,20472.3
lane_fast,excepted_endpoints,340
lane_fast,exceptions,10
lane_fast,hold_slack_ns,0.00342
lane_fast,max_delays_ns,0.909
lane_fast,period_ns,0.909
lane_fast,power_mw,42.6894
lane_fast,setup_slack_ns,0.093485
lane_fast,synth_cells,17288
lane_fast,timed_endpoints,24146
lane_fast,wire_length_um,241540
lane_fast-eco3,bench_cycles,14028
lane_fast-eco3,bench_drop_fill_lines_per_cycle,3.923
lane_fast-eco3,bench_drop_lines_per_cycle,7.38
lane_fast-eco3,bench_drop_window_cycles,555
lane_fast-eco3,bench_dropoff_lines_per_cycle,0.973
lane_fast-eco3,bench_fill_beats_per_cycle,1
lane_fast-eco3,bench_lines_per_cycle,0.992
lane_fast-eco3,bench_lines_per_cycle_interleaved,0.985
lane_fast-eco3,bench_lines_per_cycle_lane_order,0.985
lane_fast-eco3,bench_window_end_ns,12351.9
lane_fast-eco3,bench_window_start_ns,1074.3
lane_fast-eco3,cell_area_um2,3866.32
lane_fast-eco3,core_area_um2,19842.2
lane_fast-eco3,die_area_um2,20472.3
lane_fast-eco3,eco3_cells_added,0
lane_fast-eco3,eco3_cells_moved,0
lane_fast-eco3,eco3_cells_removed,0
lane_fast-eco3,eco3_cells_resized,0
lane_fast-eco3,excepted_endpoints,344
lane_fast-eco3,exceptions,10
lane_fast-eco3,hold_slack_ns,0.0031
lane_fast-eco3,max_delays_ns,0.909
lane_fast-eco3,period_ns,0.909
lane_fast-eco3,power_mw,42.6898
lane_fast-eco3,setup_slack_ns,0.093485
lane_fast-eco3,synth_cells,17099
lane_fast-eco3,timed_endpoints,24148
lane_fast-eco3,wire_length_um,242084
lane_fast-eco4,bench_cycles,14028
lane_fast-eco4,bench_drop_fill_lines_per_cycle,3.923
lane_fast-eco4,bench_drop_lines_per_cycle,7.38
lane_fast-eco4,bench_drop_window_cycles,555
lane_fast-eco4,bench_dropoff_lines_per_cycle,0.973
lane_fast-eco4,bench_fill_beats_per_cycle,1
lane_fast-eco4,bench_lines_per_cycle,0.992
lane_fast-eco4,bench_lines_per_cycle_interleaved,0.985
lane_fast-eco4,bench_lines_per_cycle_lane_order,0.985
lane_fast-eco4,bench_window_end_ns,12351.9
lane_fast-eco4,bench_window_start_ns,1074.3
lane_fast-eco4,cell_area_um2,3866.32
lane_fast-eco4,core_area_um2,19842.2
lane_fast-eco4,die_area_um2,20472.3
lane_fast-eco4,eco4_cells_added,0
lane_fast-eco4,eco4_cells_moved,0
lane_fast-eco4,eco4_cells_removed,0
lane_fast-eco4,eco4_cells_resized,0
lane_fast-eco4,excepted_endpoints,344
lane_fast-eco4,exceptions,10
lane_fast-eco4,hold_slack_ns,0.003288
lane_fast-eco4,max_delays_ns,0.909
lane_fast-eco4,period_ns,0.909
lane_fast-eco4,power_mw,42.69
lane_fast-eco4,setup_slack_ns,0.093484
lane_fast-eco4,synth_cells,17170
lane_fast-eco4,timed_endpoints,24152
lane_fast-eco4,wire_length_um,242472
