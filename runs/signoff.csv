name,figure,value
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
