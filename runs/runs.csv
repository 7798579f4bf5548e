run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
partition-place-1,svot_partition,placement,28.5,0.0,-8.6,,,7330,17662,"scan flops, 8 chains, 54.2% utilization, SLVT 5.3%; hold before the clock tree"
cluster-place-1,svot_cluster,placement,77.7,0.0,-20.2,,,3395,19392,"partition from its placed abstract; scan_mode and scan_en held at 0; ideal clocks"
