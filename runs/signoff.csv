name,figure,value
svot_partition,bench_cycles,9122
svot_partition,bench_interval_rate,0.87
svot_partition,bench_ray_rate,0.966
svot_partition,bench_step_rate,0.999
svot_partition,bench_window_end_ns,5388
svot_partition,bench_window_min_resident,303
svot_partition,bench_window_start_ns,2612
svot_partition,cell_area_um2,3435.56
svot_partition,core_area_um2,13554.5
svot_partition,die_area_um2,14579.1
svot_partition,excepted_endpoints,0
svot_partition,exceptions,2
svot_partition,hold_slack_ns,0.010969
svot_partition,period_ns,1.111
svot_partition,power_mw,69.3671
svot_partition,setup_slack_ns,0.030007
svot_partition,synth_cells,16317
svot_partition,timed_endpoints,26877
svot_partition,wire_length_um,182495
