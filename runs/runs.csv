run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
partition-place-1,svot_partition,placement,28.5,0.0,-8.6,,,7330,17662,"scan flops, 8 chains, 54.2% utilization, SLVT 5.3%; hold before the clock tree"
cluster-place-1,svot_cluster,placement,77.7,0.0,-20.2,,,3395,19392,"partition from its placed abstract; scan_mode and scan_en held at 0; ideal clocks"
partition-cts-1,svot_partition,clock tree,30.5,0.0,10.0,,,7584,20464,"SRAM clocks behind own buffers balanced by the tree; SLVT tree 195-222 ps, skew 27.5 ps planned; 2168 hold buffers; placement estimates"
partition-route-1,svot_partition,detailed route,,,,,301,,,"violations at the east stack macro's pins; M5 strip along SRAM pin edges routes clean"
partition-route-2,svot_partition,ECO,23.0,0.0,11.2,5,0,7687,21728,"first extracted timing (SS setup 23.0, FF hold 3.1 before ECO); ECO 611 hold buffers and scan_mode port buffer; overflow kept by the router"
partition-signoff-1,svot_partition,sign-off,31.6,0.0,10.4,5,0,7687,21718,"whole run on route-2 layout: FAIL on gatesim (ones start, top's interval_output assertion) and record; IR 0.743%; skew 24 ps; power 69.4 mW"
partition-route-3,svot_partition,ECO,21.7,0.0,10.8,0,0,7692,21728,"overflow gate; adjustment 0.10 and 100 rounds; 3456 hold buffers in all; SLVT 6.6%; sign-off layout checks pass: setup 30.0, hold 11.0 ps, IR 0.743%"
