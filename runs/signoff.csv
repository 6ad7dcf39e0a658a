name,figure,value
cluster,bench_cycles,14014
cluster,bench_drop_fill_lines_per_cycle,3.961
cluster,bench_drop_lines_per_cycle,8.498
cluster,bench_lines_per_cycle,0.992
cluster,bench_lines_per_cycle_interleaved,0.985
cluster,bench_lines_per_cycle_lane_order,0.985
cluster,bench_window_end_ns,13559.5
cluster,bench_window_start_ns,1166.5
cluster,cell_area_um2,4898.08
cluster,core_area_um2,84554.7
cluster,die_area_um2,154149
cluster,excepted_endpoints,272
cluster,exceptions,10
cluster,hold_slack_ns,0.012927
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,180.493
cluster,setup_slack_ns,0.061241
cluster,synth_cells,21894
cluster,timed_endpoints,31664
cluster,wire_length_um,486375
lane,bench_cycles,14014
lane,bench_drop_fill_lines_per_cycle,3.961
lane,bench_drop_lines_per_cycle,8.498
lane,bench_lines_per_cycle,0.992
lane,bench_lines_per_cycle_interleaved,0.985
lane,bench_lines_per_cycle_lane_order,0.985
lane,bench_window_end_ns,13559.5
lane,bench_window_start_ns,1166.5
lane,cell_area_um2,4120.38
lane,core_area_um2,19724.5
lane,die_area_um2,20352.7
lane,excepted_endpoints,304
lane,exceptions,10
lane,hold_slack_ns,0.007914
lane,max_delays_ns,1
lane,period_ns,1
lane,power_mw,38.8594
lane,setup_slack_ns,0.073914
lane,synth_cells,16782
lane,timed_endpoints,24012
lane,wire_length_um,227205
