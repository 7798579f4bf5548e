name,figure,value
svot_cluster,bench_cycles,9122
svot_cluster,bench_interval_rate,0.87
svot_cluster,bench_ray_rate,0.966
svot_cluster,bench_step_rate,0.999
svot_cluster,bench_step_rate_ten_rays,0.9932
svot_cluster,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_cluster,bench_window_end_ns,5388
svot_cluster,bench_window_min_resident,303
svot_cluster,bench_window_start_ns,2612
svot_cluster,cell_area_um2,4620.58
svot_cluster,core_area_um2,137573
svot_cluster,die_area_um2,142256
svot_cluster,excepted_endpoints,1014
svot_cluster,exceptions,14
svot_cluster,hold_slack_ns,0.007265
svot_cluster,max_delays_ns,1.111
svot_cluster,period_ns,1.111
svot_cluster,power_mw,187.686
svot_cluster,setup_slack_ns,0.038783
svot_cluster,synth_cells,16956
svot_cluster,timed_endpoints,36018
svot_cluster,wire_length_um,312457
svot_cluster-900,bench_cycles,14214
svot_cluster-900,bench_interval_rate,0.8697
svot_cluster-900,bench_ray_rate,0.966
svot_cluster-900,bench_step_rate,0.999
svot_cluster-900,bench_step_rate_ten_rays,0.9932
svot_cluster-900,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_cluster-900,bench_window_end_ns,5358
svot_cluster-900,bench_window_min_resident,303
svot_cluster-900,bench_window_start_ns,2581
svot_cluster-900,cell_area_um2,4840.15
svot_cluster-900,core_area_um2,137573
svot_cluster-900,die_area_um2,142256
svot_cluster-900,excepted_endpoints,9624
svot_cluster-900,exceptions,13
svot_cluster-900,hold_slack_ns,0.006764
svot_cluster-900,max_delays_ns,1.111
svot_cluster-900,period_ns,1.111
svot_cluster-900,power_mw,189.217
svot_cluster-900,setup_slack_ns,0.173903
svot_cluster-900,synth_cells,17626
svot_cluster-900,timed_endpoints,45218
svot_cluster-900,wire_length_um,318908
svot_cluster-eco1,bench_cycles,14241
svot_cluster-eco1,bench_interval_rate,0.87
svot_cluster-eco1,bench_ray_rate,0.966
svot_cluster-eco1,bench_step_rate,0.999
svot_cluster-eco1,bench_step_rate_ten_rays,0.9932
svot_cluster-eco1,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_cluster-eco1,bench_window_end_ns,5388
svot_cluster-eco1,bench_window_min_resident,303
svot_cluster-eco1,bench_window_start_ns,2612
svot_cluster-eco1,cell_area_um2,4744.58
svot_cluster-eco1,core_area_um2,137573
svot_cluster-eco1,die_area_um2,142256
svot_cluster-eco1,excepted_endpoints,1274
svot_cluster-eco1,exceptions,14
svot_cluster-eco1,hold_slack_ns,0.007265
svot_cluster-eco1,max_delays_ns,1.111
svot_cluster-eco1,period_ns,1.111
svot_cluster-eco1,power_mw,187.813
svot_cluster-eco1,setup_slack_ns,0.037994
svot_cluster-eco1,synth_cells,17795
svot_cluster-eco1,timed_endpoints,36800
svot_cluster-eco1,wire_length_um,325130
svot_cluster-eco2,bench_cycles,14241
svot_cluster-eco2,bench_interval_rate,0.87
svot_cluster-eco2,bench_ray_rate,0.966
svot_cluster-eco2,bench_step_rate,0.999
svot_cluster-eco2,bench_step_rate_ten_rays,0.9932
svot_cluster-eco2,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_cluster-eco2,bench_window_end_ns,5388
svot_cluster-eco2,bench_window_min_resident,303
svot_cluster-eco2,bench_window_start_ns,2612
svot_cluster-eco2,cell_area_um2,4836.57
svot_cluster-eco2,core_area_um2,137573
svot_cluster-eco2,die_area_um2,142256
svot_cluster-eco2,excepted_endpoints,1274
svot_cluster-eco2,exceptions,14
svot_cluster-eco2,hold_slack_ns,0.007265
svot_cluster-eco2,max_delays_ns,1.111
svot_cluster-eco2,period_ns,1.111
svot_cluster-eco2,power_mw,188.258
svot_cluster-eco2,setup_slack_ns,0.037801
svot_cluster-eco2,synth_cells,17625
svot_cluster-eco2,timed_endpoints,36802
svot_cluster-eco2,wire_length_um,325823
svot_cluster-spares,bench_cycles,14241
svot_cluster-spares,bench_interval_rate,0.87
svot_cluster-spares,bench_ray_rate,0.966
svot_cluster-spares,bench_step_rate,0.999
svot_cluster-spares,bench_step_rate_ten_rays,0.9932
svot_cluster-spares,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_cluster-spares,bench_window_end_ns,5388
svot_cluster-spares,bench_window_min_resident,303
svot_cluster-spares,bench_window_start_ns,2612
svot_cluster-spares,cell_area_um2,4836.57
svot_cluster-spares,core_area_um2,137573
svot_cluster-spares,die_area_um2,142256
svot_cluster-spares,excepted_endpoints,1274
svot_cluster-spares,exceptions,14
svot_cluster-spares,hold_slack_ns,0.007265
svot_cluster-spares,max_delays_ns,1.111
svot_cluster-spares,period_ns,1.111
svot_cluster-spares,power_mw,188.258
svot_cluster-spares,setup_slack_ns,0.037801
svot_cluster-spares,synth_cells,17795
svot_cluster-spares,timed_endpoints,36800
svot_cluster-spares,wire_length_um,325620
svot_cluster_1ghz,bench_cycles,14307
svot_cluster_1ghz,bench_interval_rate,0.8633
svot_cluster_1ghz,bench_ray_rate,0.966
svot_cluster_1ghz,bench_step_rate,0.999
svot_cluster_1ghz,bench_step_rate_ten_rays,0.9932
svot_cluster_1ghz,bench_step_rate_ten_rays_lowest_bound,0.9459
svot_cluster_1ghz,bench_window_end_ns,4871
svot_cluster_1ghz,bench_window_min_resident,303
svot_cluster_1ghz,bench_window_start_ns,2371
svot_cluster_1ghz,cell_area_um2,4851.9
svot_cluster_1ghz,core_area_um2,137573
svot_cluster_1ghz,die_area_um2,142256
svot_cluster_1ghz,excepted_endpoints,9624
svot_cluster_1ghz,exceptions,13
svot_cluster_1ghz,hold_slack_ns,0.00733
svot_cluster_1ghz,max_delays_ns,1
svot_cluster_1ghz,period_ns,1
svot_cluster_1ghz,power_mw,211.459
svot_cluster_1ghz,setup_slack_ns,0.027814
svot_cluster_1ghz,synth_cells,17651
svot_cluster_1ghz,timed_endpoints,45244
svot_cluster_1ghz,wire_length_um,321392
svot_partition,bench_cycles,9122
svot_partition,bench_interval_rate,0.87
svot_partition,bench_ray_rate,0.966
svot_partition,bench_step_rate,0.999
svot_partition,bench_step_rate_ten_rays,0.9932
svot_partition,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_partition,bench_window_end_ns,5388
svot_partition,bench_window_min_resident,303
svot_partition,bench_window_start_ns,2612
svot_partition,cell_area_um2,3265.42
svot_partition,core_area_um2,13554.5
svot_partition,die_area_um2,14579.1
svot_partition,excepted_endpoints,0
svot_partition,exceptions,2
svot_partition,hold_slack_ns,0.008023
svot_partition,period_ns,1.111
svot_partition,power_mw,22.7261
svot_partition,setup_slack_ns,0.028566
svot_partition,synth_cells,16317
svot_partition,timed_endpoints,26877
svot_partition,wire_length_um,180951
svot_partition-900,bench_cycles,14214
svot_partition-900,bench_interval_rate,0.8697
svot_partition-900,bench_ray_rate,0.966
svot_partition-900,bench_step_rate,0.999
svot_partition-900,bench_step_rate_ten_rays,0.9932
svot_partition-900,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_partition-900,bench_window_end_ns,5358
svot_partition-900,bench_window_min_resident,303
svot_partition-900,bench_window_start_ns,2581
svot_partition-900,cell_area_um2,3319.28
svot_partition-900,core_area_um2,13554.5
svot_partition-900,die_area_um2,14579.1
svot_partition-900,excepted_endpoints,0
svot_partition-900,exceptions,2
svot_partition-900,hold_slack_ns,0.00781
svot_partition-900,period_ns,1.111
svot_partition-900,power_mw,22.9004
svot_partition-900,setup_slack_ns,0.032769
svot_partition-900,synth_cells,16278
svot_partition-900,timed_endpoints,26877
svot_partition-900,wire_length_um,177612
svot_partition-spares,bench_cycles,9122
svot_partition-spares,bench_interval_rate,0.87
svot_partition-spares,bench_ray_rate,0.966
svot_partition-spares,bench_step_rate,0.999
svot_partition-spares,bench_step_rate_ten_rays,0.9932
svot_partition-spares,bench_step_rate_ten_rays_lowest_bound,0.9455
svot_partition-spares,bench_window_end_ns,5388
svot_partition-spares,bench_window_min_resident,303
svot_partition-spares,bench_window_start_ns,2612
svot_partition-spares,cell_area_um2,3308.36
svot_partition-spares,core_area_um2,13554.5
svot_partition-spares,die_area_um2,14579.1
svot_partition-spares,excepted_endpoints,0
svot_partition-spares,exceptions,2
svot_partition-spares,hold_slack_ns,0.008023
svot_partition-spares,period_ns,1.111
svot_partition-spares,power_mw,22.7753
svot_partition-spares,setup_slack_ns,0.028564
svot_partition-spares,synth_cells,16317
svot_partition-spares,timed_endpoints,26877
svot_partition-spares,wire_length_um,181178
svot_partition_1ghz,bench_cycles,14307
svot_partition_1ghz,bench_interval_rate,0.8633
svot_partition_1ghz,bench_ray_rate,0.966
svot_partition_1ghz,bench_step_rate,0.999
svot_partition_1ghz,bench_step_rate_ten_rays,0.9932
svot_partition_1ghz,bench_step_rate_ten_rays_lowest_bound,0.9459
svot_partition_1ghz,bench_window_end_ns,4871
svot_partition_1ghz,bench_window_min_resident,303
svot_partition_1ghz,bench_window_start_ns,2371
svot_partition_1ghz,cell_area_um2,3349.92
svot_partition_1ghz,core_area_um2,13554.5
svot_partition_1ghz,die_area_um2,14579.1
svot_partition_1ghz,excepted_endpoints,0
svot_partition_1ghz,exceptions,2
svot_partition_1ghz,hold_slack_ns,0.008105
svot_partition_1ghz,period_ns,1
svot_partition_1ghz,power_mw,25.5813
svot_partition_1ghz,setup_slack_ns,0.027396
svot_partition_1ghz,synth_cells,16496
svot_partition_1ghz,timed_endpoints,26877
svot_partition_1ghz,wire_length_um,185763
