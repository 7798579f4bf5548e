run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
partition-place-1,svot_partition,placement,28.5,0.0,-8.6,,,7330,17662,"scan flops, 8 chains, 54.2% utilization, SLVT 5.3%; hold before the clock tree"
cluster-place-1,svot_cluster,placement,77.7,0.0,-20.2,,,3395,19392,"partition from its placed abstract; scan_mode and scan_en held at 0; ideal clocks"
partition-cts-1,svot_partition,clock tree,30.5,0.0,10.0,,,7584,20464,"SRAM clocks behind own buffers balanced by the tree; SLVT tree 195-222 ps, skew 27.5 ps planned; 2168 hold buffers; placement estimates"
partition-route-1,svot_partition,detailed route,,,,,301,,,"violations at the east stack macro's pins; M5 strip along SRAM pin edges routes clean"
partition-route-2,svot_partition,ECO,23.0,0.0,11.2,5,0,7687,21728,"first extracted timing (SS setup 23.0, FF hold 3.1 before ECO); ECO 611 hold buffers and scan_mode port buffer; overflow kept by the router"
partition-signoff-1,svot_partition,sign-off,31.6,0.0,10.4,5,0,7687,21718,"whole run on route-2 layout: FAIL on gatesim (ones start, top's interval_output assertion) and record; IR 0.743%; skew 24 ps; power 69.4 mW"
partition-route-3,svot_partition,ECO,21.7,0.0,10.8,0,0,7692,21728,"overflow gate; adjustment 0.10 and 100 rounds; 3456 hold buffers in all; SLVT 6.6%; sign-off layout checks pass: setup 30.0, hold 11.0 ps, IR 0.743%"
cluster-cts-1,svot_cluster,clock tree,-280.9,-1631.8,10.0,,,3743,22389,"designed trunk and H-tree; partition pins 316.0-317.6 ps at SS (spread 1.6); cluster skew 41 ps from the views; WNS on scan_en into the far partitions as the router estimates it; 2127 func and 86 shift hold cells"
cluster-route-1,svot_cluster,detailed route,-115.8,-403.0,10.4,0,0,4105,26858,"adjustment 0 and a full second global route; pins placed after the grid; scan_en low +13.9 ps; flat clock report: insertion 510.8 ps, skew 59.4 ps, partition pins 7.9 ps at SS"
cluster-spine-1,svot_cluster,global route,,,,0,,,,"M4+M6 tracks across the spine: channel 0-1 217 of 421 used (48.5% free); worst cut middle of column 1, 304 of 421 (27.8% free)"
cluster-slack-1,svot_cluster,sign-off slack,-122.6,,-74.6,,,,,"first routed top: scan_en to u_partition_7, removal of rst_n in shift, 47 unbuffered ports"
cluster-slack-2,svot_cluster,sign-off slack,17.3,0.0,7.3,0,0,4105,26858,"slack and electrical PASS with the scan_en trunk, port buffers and shift hold repair; partition timed by its views"
cluster-signoff-1,svot_cluster,sign-off,-166.8,,9.7,0,0,4105,26858,"whole run: FAIL on structure (scan_out[8:9] tied, 28 unread APB inputs), 989 unlisted crossings, scan_en timed at the core clock, IR 3.03%/3.14% with placeholder SRAM power; 24 checks passed"
partition-route-4,svot_partition,ECO,20.0,0.0,10.1,0,0,7521,19903,"hold repair with HB delay cells on missed ends only: 1,629 hold cells (was 3,456); 55% utilization; SLVT 7.1%"
partition-signoff-3,svot_partition,sign-off,28.6,0.0,8.0,0,0,7521,19903,"whole run: SIGNOFF PASS; SRAM power from the memories table alone, 19.2 mW; IR 0.482%/0.307%"
cluster-signoff-2,svot_cluster,sign-off,,,,0,0,4928,28766,"run 2 with the top's scan chains and the ECO stage: crossings failed (APB reset not under gated_by); stopped before DRC"
cluster-signoff-3,svot_cluster,sign-off,141.0,0.0,12.8,0,0,4928,28766,"whole run: 28 checks passed; levels failed because the top's RTL changed during the run; IR 0.844%/0.876%; power 160 mW"
cluster-spine-3,svot_cluster,global route,126.6,0.0,10.0,0,0,5024,30813,"make signoff from a clean checkout: worst spine cut 48.5% free (column 1, 217 of 421); chain 8 crosses each cut once; 3,263 func hold cells at the tree"
signoff-make-1,both,sign-off,147.9,0.0,3.9,0,0,5024,30813,"make signoff from a clean checkout of 8719a43: partition SIGNOFF PASS; top 28 checks passed, electrical failed on 2 pins at 0.3262/0.3207 ns; own checks all pass; IR 0.845%/0.876%"
signoff-make-2,both,sign-off,147.6,0.0,3.9,0,0,5025,30824,"make signoff from an empty build of 10d60ca on a replaced machine, 41 min: partition SIGNOFF PASS; top 29 checks passed, electrical failed only because its pending row had nothing left under it (worst slew 0.1662 ns); own checks all pass"
signoff-make-3,both,sign-off,131.5,0.0,-3.0,0,0,4814,28431,"make signoff from a clean clone of 9616eaf, 36 min: partition SIGNOFF PASS (20.36 mW over the steady window); top 28 checks passed, slack failed on input-port hold at FF (-3.0 ps, 64 endpoints); own checks pass; top hold cells 3,647"
signoff-make-4,both,sign-off,147.6,0.0,3.9,0,0,5025,30824,"make signoff from a clean clone of d2a5435, 37 min: SIGNOFF PASS at both levels, own checks all pass; power over the steady window 20.36 / 168.99 mW; IR 0.484%/0.379% and 0.895%/0.927%; make handoff wrote 18 files"
signoff-make-5,both,sign-off,147.6,0.0,3.9,0,0,5025,30824,"make signoff --record from a clean clone of 6cd1a6d, 39 min: SIGNOFF PASS at both levels, own checks pass, layouts as run 4; partition power and IR at FF 22.73 mW, 0.545%/0.415%; top recorded again at TT (7855223): 187.91 mW, 0.999%/1.034%; combined 1.544%; step_rate_ten_rays 0.9932"
release-1.0,both,sign-off,147.6,0.0,3.9,0,0,5025,30824,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 10f6770, 44 min: SIGNOFF PASS with the release bars at both levels, record within 2% of run 5, own checks pass; make handoff wrote 39 files"
cluster-extraction-1,svot_cluster,sign-off timing,106.5,0.0,10.0,0,,5031,31024,"route and ECO rebuilt from release 1.0's tree with extraction by OpenROAD and the SDC read after the wires; sign-off timing group only (8 of 8 passed); router within 1.0 ps setup and 2.6 ps hold of sign-off; 6291 hold cells"
cluster-scan-2,svot_cluster,ECO,130.5,0.0,10.0,0,0,4916,28364,"chains stitched again on the clock tree by leaf, 633 lockup latches; chains 0-8 5,300 to 5,313 flops, 5,313 shift cycles a pattern; 10 scan wires at each cut; 2,865 hold cells, 11 ending at SI; sign-off structure, crossings, slack pass, rtl fails on 24 partition scan inputs; five earlier builds left 5 to 3,405 router violations at the column 1 and 2 scan pins"
cluster-clock-route-1,svot_cluster,sign-off groups,38.8,0.0,7.3,0,,4621,25676,"designed clock nets routed alone and detached around each global route; chains on the tree with 97 lockup latches, 5,313 shift cycles a pattern; hold only where missed with delay cells: 667 hold cells; 19 sign-off groups pass on a scratch configuration (no DRC, LVS or function groups); own power 5.878 mW"
signoff-make-6,both,sign-off,38.8,0.0,7.3,0,0,4621,25676,"make signoff --record from a clean clone of 4edc813, 35 min: SIGNOFF PASS at both levels, own checks and release targets pass; 667 hold cells, 97 lockup latches, 5,313 shift cycles a pattern; own power 5.878 mW; partition as release 1.0"
release-1.1,both,sign-off,38.8,0.0,7.3,0,0,4621,25676,"make signoff SIGNOFF_FLAGS=--release from a clean clone of d846cb6, 34 min: SIGNOFF PASS with the release bars at both levels, record within 2% of run 6, own checks and release targets pass; make handoff wrote 39 files"
eco-1-1,svot_cluster,ECO trials,30.0,0.0,2.9,,0,4746,26529,"ECO stage trials on release 1.1's routed top: repair of untouched nets (868 cells), name bookkeeping, a sibling leaf's scan hop at +2.9 ps of hold, gated leaves 50 ps late (skew 103.8 ps), BUFx12f repeaters; router figures, no sign-off run"
eco-1-2,svot_cluster,sign-off,38.0,0.0,7.3,0,0,4745,26489,"ECO of release 1.2 on release 1.1's routed top, 103 s at 8 threads, repeats exactly: 813 cells added (logic 668, clock 10, hold 8, repeaters 127), no start cell changed; SIGNOFF PASS of svot_cluster-eco1 with --record (30 checks); skew 58.1 ps; 5,431 shift cycles a pattern; own power 6.004 mW"
release-1.2,all,sign-off,38.0,0.0,7.3,0,0,4745,26489,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 3a84c5b, 65 min: release 1.1's partition and top rebuilt byte for byte, the ECO on the top; SIGNOFF PASS with the release bars for svot_partition, svot_cluster and svot_cluster-eco1, own checks, release 1.1's and the ECO's targets pass; make handoff wrote 40 files from the ECO's layout"
spares-1-1,both,spares trials,20.0,0.0,9.0,,2135,3308,20473,"spares stage trials on release 1.1's partition: SDFHx1 spares left 26 flop tie nets across two gcells; fill locked under the spares (2,135 router violations); ideal clocks in the session (+38.7 ps); rerouted leaves took hold to +9.0 ps; a tied clock pin passed sign-off's constraint and clock checks in a scratch run; router figures"
spares-1-2,both,sign-off,37.8,0.0,7.3,0,0,4837,27715,"release 1.3's spares in the working build, 5 s and 52 s at 8 threads, repeats exactly: partition 570 and top 1,226 cells added (19 and 41 groups, 1.28% and 1.83% of placed area), no start cell changed; SIGNOFF PASS of svot_partition-spares (29 checks) and svot_cluster-spares (30) with --record; partition setup +28.6 and hold +8.0 ps; skew 58.7 ps, insertion 537.1 ps"
spares-1-3,both,metal-only trial,,,,0,0,,,"scratch trial, not released: one group at each level (m2, s06) wired into a nearby net by metal alone; frozen check with base_layers and no except passes at both levels, fails on a resized spare; routing check passes; no new overflow edge"
release-1.3,all,sign-off,37.8,0.0,7.3,0,0,4837,27715,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 975862d, 50 min: releases 1.1 and 1.2 rebuilt byte for byte (DEF and database), the spares at both levels equal to the working build; SIGNOFF PASS with the release bars for svot_partition-spares (30) and svot_cluster-spares (31), own checks and targets pass; make signoff-earlier with the release bars passed svot_partition, svot_cluster and svot_cluster-eco1 (55 min); make handoff wrote 42 files from release 1.3's layouts"
eco-2-1,svot_cluster,global route,,,,0,,,,"release 1.4's stage to the global route with the first mapping (read term in wm4): 34 pins moved, 10 nets created, 9 ties cut; new paths' hold at FF +43.7 to +60.9 ps on the estimate; no new overflow edge; reviewed before the full stage"
eco-2-2,svot_cluster,sign-off,37.8,0.0,7.3,0,0,4837,27715,"release 1.4's reviewed stage in the working build, 20 s at 8 threads, repeats exactly: 10 spares of wm3 and wm4 used, no cell added, removed, resized or moved, 31 nets rerouted; frozen with base layers and no except passes; SIGNOFF PASS of svot_cluster-eco2 with --record (30 checks) after a first run that lacked the record row; new paths' hold +25.9 ps at FF; LEF equal, Liberty arcs the same"
release-1.4,all,sign-off,37.8,0.0,7.3,0,0,4837,27715,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 5b4950a, 45 min: releases 1.1, 1.2 and 1.3 rebuilt byte for byte (release 1.3's GDS too), the ECO equal to the working build; SIGNOFF PASS with the release bars for svot_partition-spares (30) and svot_cluster-eco2 (31, frozen with base layers and no except, record 24 of 24), own checks and all 31 targets pass; make signoff-earlier not run, every earlier layout being byte for byte; make handoff wrote 42 files from release 1.3's partition and release 1.4's top"
ghz-bench-1,all,bench,,,,,,,,"release 1.4's bench at 1.0 ns: 10 of 11 runs pass, step rate 0.999, ray rate 0.966, ten rays 0.9932 (lowest partition 0.9914); access_error fails on the bench's own flag model (a STATUS write whose setup phase starts 0.08 ns before a rising pclk edge is never seen at a falling edge), passes at 0.999, 1.001 and 1.111 ns; window 2,401 to 4,901 ns"
ghz-layout-1,all,detailed route,21.8,0.0,7.4,0,0,4866,27870,"1 GHz grade from release 1.4's RTL on the 900 MHz outlines: partition closed with the 900 MHz settings (+20.8 ps router, +29.3 ps sign-off, SLVT 8.1%); the top after seven tries: inputs' hold met at their registers (+11.7 to +61.1 ps at global route), hop fences' spine stretch at 75% (6 and 9 tracks of overflow before), pins drawn from release 1.4's abstract, setup repaired to the 21 ps margin; spare ties kept 0.1 um inside their gcell rows; make ghz-repeat byte for byte"
ghz-stand-in-1,svot_cluster,sign-off,,,,,,,,"sign-off's coverage and mutants of svot_cluster_1ghz-ten_runs (the grade at 1.0 ns without the access_error run): lines 98.652%, branches 97.735%, mutants 29 of 30 and 18 of 20, release 1.4's survivors"
ghz-bench-2,all,bench,,,,,,,,"the bench's APB monitor corrected (eco/tb3.patch: the bus taken at rising pclk edges from a copy that follows it while pclk is low, and a count of the master's completed transfers checked at each run's end): access_error passes at 0.95, 0.98, 1.0, 1.01, 1.111 and 1.2 ns, all eleven runs at 1.0 and 1.111 ns; release 1.3's RTL and six broken copies fail at both; a falling-edge copy fails at 1.0 ns on the missed STATUS write and a writes-only copy on the end-of-run count; SIGNOFF PASS of svot_partition_1ghz (28) and svot_cluster_1ghz (29) with --record in the working build, figures unchanged; top lines 98.876%, branches 98.058%, mutants 29 of 30 and 18 of 20"
release-1.5,all,sign-off,21.8,0.0,7.4,0,0,4866,27870,"make signoff SIGNOFF_FLAGS=--release from a clean clone of f7c59b1, 91 min: releases 1.1 to 1.4 rebuilt byte for byte, the grade's layouts equal to the working build and to the first candidate 9ea5de9's; SIGNOFF PASS with the release bars for svot_partition-spares (30), svot_cluster-eco2 (31), svot_partition_1ghz (29) and svot_cluster_1ghz (30) on the corrected bench; both grades' own checks pass, release 1.4's 31 and the grade's 44 targets met; make handoff (12 s) and make handoff-900 (15 s) wrote 42 files each, equal to the earlier hand-offs but the top SPEF's date line; first candidate 9ea5de9 (52 min) had failed the bars on the locked bench's access_error run alone"
release-1.5-rerun,all,sign-off,21.8,0.0,7.4,0,0,4866,27870,"make signoff SIGNOFF_FLAGS=--release from a clean clone of f7c59b1 repeated on a replaced machine, 9,408 s with other jobs beside it: releases 1.1 to 1.4 rebuilt byte for byte; SIGNOFF PASS with the release bars for svot_partition-spares (30), svot_cluster-eco2 (31), svot_partition_1ghz (29) and svot_cluster_1ghz (30); grade targets 44 met; top lines 98.876%, branches 98.058%, mutants 29 of 30 and 18 of 20; make handoff (28 s) and make handoff-900 (38 s) wrote 42 files each, 41 equal to the first run's sums, the top SPEF's date line apart"
mutant-proof-1,svot_partition,mutant proof,,,,,,,,"result_valid_stuck_1 of ray setup behind the ray queue's credit limit: the equivalence checker ended with no answer (exit 2, 706 s); model checking of a miter with inductive invariants from a common all-zero state, scan_mode low, clock gates as enables: scorr then PDR proved it (PDR 398 s, 557 s in all with the bad inputs beside it); without the credit limit a counterexample at frame 5, and the reachability claim one at frame 15, as required"
timer-cells-1,all,flat timing,20.0,0.0,7.3,,,,,"release 1.5's release build, both grades: flat timing as it stands +20.0 / +20.9 ps setup SS, +7.3 ps hold FF; sign-off's 13.5 ps better reading of the slab path is the router's timer timing a cell's inputs on one net as switching together (OA332x1 C1 with A1 and B1 +6.1 ps, AO32x1 A2 with A3 +3.9 ps, on the slowest Liberty arc that both timers take); without that the router is within 0.2 ps of sign-off on the 117 partition ends below +100 ps (0.9 ps on 208 at 1 GHz); flat timing pessimistic against the Liberty, no margin or script change"
signoff-make-7,all,sign-off,21.8,0.0,7.4,0,0,4866,27870,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 34070d1 (the mutant proof step included), 9,897 s with other jobs beside it: releases 1.1 to 1.4 rebuilt byte for byte; SIGNOFF PASS with the release bars for svot_partition-spares (30), svot_cluster-eco2 (31), svot_partition_1ghz (29) and svot_cluster_1ghz (30), figures as release 1.5's run; own checks and targets of both grades pass; make mutant-proofs passes; make handoff (30 s) and make handoff-900 (47 s) wrote 42 files each, 41 equal to release 1.5's sums, the top SPEF's date line apart; release 1.5's manifest written from this build; make ghz-repeat 12 files byte for byte; make release-figures"
timer-cells-2,svot_cluster,timing correlation,38.8,0.0,7.3,,,,,"release 1.1's top on the build of signoff-make-7: with tied inputs timed one at a time the router reads every endpoint but two groups within -0.4/+0.6 ps of sign-off in setup and -0.2/+2.8 ps in hold (-11.0 and -8.3 ps with them together); the 135 output ports (setup -43.2 to -6.4 ps, hold -27.1 to -3.8 ps) and 194 paths through scan lockup latches (-24.8 and -9.4 ps) read the same either way; cause not traced, item kept open"
release-1.6-layout-1,svot_cluster,detailed route,26.0,0.0,7.1,0,0,4760,26598,"both grades anew on the repaired RTL (eco/rtl3.patch): the 1 GHz top's first detailed route left 2,122 violations in column 1's hop stretch of the spine (more nets than tracks at x = 241 to 249 um), filled to 70% for the second try (router +26.0 ps after the ECO, DRC 0); the 900 MHz top with the hop stretch at 75% and port hold at the registers routed at +168.7 ps; spare groups n2 (partition) and s06 moved, s06 and s10 spread over up to 30 um; scan_en timed in shift at both tops"
release-1.6,all,sign-off,27.8,0.0,6.7,0,0,4852,27824,"make signoff SIGNOFF_FLAGS=--release from a clean clone of 9d57d4c, 4,886 s: SIGNOFF PASS with the release bars for svot_partition-900 (29), svot_cluster-900 (30), svot_partition_1ghz (29) and svot_cluster_1ghz (30); own checks and 44 targets of each grade pass; mutant proofs pass; make handoff and make handoff-900 42 files each; figures of the 1 GHz top (900 MHz top +173.4 ps setup)"
signoff-make-8,all,sign-off,27.8,0.0,6.7,0,0,,,"make signoff as it stands, clean clone with the lock beside it: on 8460132 exit 2 in 9,962 s, SIGNOFF PASS without the release bars at all four configurations and both grades' targets partition sign-off and top sign-off failed for it; on 71f32fc (SIGNOFF_FLAGS defaults to --release) on the same build exit 0 in 7,518 s, SIGNOFF PASS with the release bars (29, 30, 29, 30), 44 targets of each grade met, mutant proofs pass; figures as release-1.6"
