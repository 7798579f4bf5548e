# Varazzene-SVOT

Varazzene-SVOT is the sparse voxel octree traversal cluster of a
neural-rendering accelerator. It takes rays on its west edge, walks each one
through a coarse occupancy octree of 1,024 nodes and sends the occupied leaf
intervals along the ray to the sampling stage on its east edge. The cluster
is eight hardened partitions (`svot_partition`) in two rows of four around a
central spine that holds the top logic (`svot_cluster`), built in ASAP7 in two
speed grades, 900 MHz and 1 GHz at the slow corner (SS, 0.63 V, 100 C), which
take the same place on the chip.

![Routed partition](doc/images/partition_routed.png)

The routed partition: four node banks in two facing columns around the step
logic, ray-state macros along the north edge, stack macros on the flanks and
every pin on the south edge.

![Routed top](doc/images/cluster_routed.png)

The routed top of release 1.4: the eight partitions in two rows, the top logic in the
spine between them and in the channels, inputs on the west edge and
interval outputs on the east edge. Release 1.2's ECO cells sit in the west
margin north of the register block, and its east event runs along the
partitions' north edge. Release 1.3's spare cell groups are too small to
see here; their places are mapped in
[doc/images/spares_partition.png](doc/images/spares_partition.png) and
[doc/images/spares_cluster.png](doc/images/spares_cluster.png). Release
1.4's change is metal in the west margin, shown close in
[doc/images/eco2_used_groups.png](doc/images/eco2_used_groups.png).

![Routed top, 1 GHz grade](doc/images/cluster_1ghz_routed.png)

The routed top of the 1 GHz grade (release 1.5), on the same outline, pins
and partition places. Its spine's global-route usage by layer, with the hop
fences filled to 75%, is in
[doc/images/spine_congestion_1ghz.png](doc/images/spine_congestion_1ghz.png).

## Status

Release 1.5, the 1 GHz grade of both levels, is signed off. In its release
run (runs/release-1.5.rst), `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of commit `f7c59b1` gave SIGNOFF PASS with the release bars for
`svot_partition_1ghz` and `svot_cluster_1ghz`, and for the 900 MHz grade's
newest layouts, `svot_partition-spares` and `svot_cluster-eco2`. Both
grades' own checks passed and all of both grades' targets were met. The
grade is laid out anew from release 1.4's RTL at 1.000 ns on the 900 MHz
grade's outlines, pins, macro places and grids (the plan, 1 GHz grade;
runs/ghz-layout-1.rst). It runs release 1.4's bench with the bench's APB
monitor corrected (`eco/tb3.patch`; runs/ghz-bench-2.rst, design review
G5), since the locked bench had failed its `access_error` run at 1.0 ns on
its own model of the flag. The 900 MHz grade's RTL, bench, patches,
constraints and configurations are unchanged. `tb/pending` holds no row.

Release 1.5 is commit `f7c59b1`, release 1.4 is commit `5b4950a`, release 1.3 is commit `975862d`,
release 1.2 is commit `3a84c5b`, release 1.1 is commit `d846cb6` and
release 1.0 is commit `10f6770` (the repository holds no tag). `make
signoff` rebuilds releases 1.1 to 1.4 and checks them byte for byte against
their hand-off manifests. It builds the 1 GHz grade and signs off both
grades' newest layouts with their own checks and targets. `make
signoff-earlier` runs the six configurations of releases 1.1 to 1.4.

### 1 GHz grade (release 1.5)

The figures are those of the release run of `f7c59b1` (runs/release-1.5.rst)
unless the table names another. The layouts are byte for byte those of the
first candidate, `9ea5de9`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS at both levels, the top on the grade's partition and its run | met: SIGNOFF PASS of `svot_partition_1ghz` (29 checks) and `svot_cluster_1ghz` (30, levels on the partition's run), record included; `tb/pending` empty | release-1.5 |
| Setup at SS, `clk` at 1.000 ns | met; closure margins 10 ps (partition) and 20 ps (top) | partition +29.3 ps (setup multiplier), top +21.8 ps (`ivl_ready` into the output stage), flat +20.9 ps (slab test inside each partition); shift +5,202 / +284 ps | release-1.5, `make check-targets-ghz` |
| Hold at FF, both modes | met at each level and flat | partition +8.3 ps, top +7.4 ps, flat +7.3 ps | same |
| Clock insertion / skew | 595 ps / 100 ps over the cluster, 80 ps within a partition, 20 ps at the partition pins | 525.3 / 45.9 ps; 34.1 ps; 6.0 ps (SS) | `make check-clock-tree-ghz` |
| Static IR drop per rail | 0.8% partition (FF), 1.6% top (TT), 2.4% combined at the virus power | 0.644% / 0.672%; 1.130% / 1.171%; 1.774% VDD at `u_partition_2`, 1.842% VSS at `u_partition_1` | release-1.5, `make ir-maps-ghz` |
| Power at the workload | against the 900 MHz grade's | 25.74 mW a partition (FF, 22.78), 212.72 mW in all (TT, 188.26), 13% more; window 2,401 to 4,900 ns inside the 1.0 ns bench's | release-1.5, `make check-power-window-ghz` |
| SLVT share | at most 32% at each level and over the cluster | partition 8.1%, top 6.9%, cluster 8.0% | `make check-slvt-ghz` |
| Floorplan and abstracts | the 900 MHz grade's outline, utilization, channels, aspect, pin edges and layers; top LEF equal to release 1.4's in size, pins and pin places | floorplan checks pass; both LEFs equal to release 1.4's and 1.3's in size, 437 and 288 pins and their places | `make check-floorplan-ghz`, `make check-targets-ghz` |
| Throughput at 1.0 ns | step rate 0.98, ray rate 0.95, ten rays 0.98 | 0.999, 0.966, 0.9932; lowest partition 0.9914 (partition 2, probe) | release-1.5, `make bench-rates-ghz` |
| Scan | longest chain at most 5,850, chains 0 to 8 within 10% of their mean, shift passes; hold cells at the top at most 2,000 | 5,331 flops, 0.19% from the mean, 130 lockup latches, shift passes at both levels; 883 hold cells at the top (664 of them at the inputs' registers), 1,696 in the partition | `make check-scan-ghz` |
| Spare cells | 1% to 3% of cell area, 30 um reach, tie nets in one gcell | both levels pass the spare check (285 and 613 cells) | `make check-spares-cells-ghz` |
| Function | equivalence, bench on the netlists, coverage and mutants at the locked bars, no control output unknown after reset | equivalence and the rtl check pass; all eleven bench runs pass on the RTL and on the synthesized and final netlists; lines 98.876% / 98.482%, branches 98.058% / 97.619%, mutants 29 of 30 and 18 of 20 / 29 of 30 and 20 of 20 (top / partition), the survivors of release 1.4; no unknown output after reset | release-1.5, `make check-x-reset-ghz` |
| Bench correction | `access_error` passes wherever `rst_n` rises against `pclk`; the bench still fails on broken designs; a monitor that misses a transfer fails | `access_error` passes at 0.95, 0.98, 1.0, 1.01, 1.111 and 1.2 ns, every run at 1.0 and 1.111 ns; release 1.3's RTL and six broken copies fail at both; a falling-edge monitor fails at 1.0 ns on the missed `STATUS` write, a writes-only monitor on the end-of-run count | ghz-bench-2, `make bench-ghz`, `make bench-ghz-access-error`, `make bench-ghz-broken`, `make check-bad-monitor-ghz` |
| Repeat | each stage repeats exactly at its pinned threads; the GDS has no time stamps | 12 layout files of both levels (databases, DEFs, netlists, GDS) byte for byte, parasitics but for the date line | `make ghz-repeat` |

### 900 MHz grade (releases 1.1 to 1.4)

The figures below are release 1.4's from its release run (runs/release-1.4.rst)
unless the table names another. Release 1.4 adds `STATUS` bit 5,
`access_error`, a sticky flag of refused APB accesses (doc/interface.rst,
Registers), as a metal-only ECO of release 1.3's routed top made with ten of
its spare cells (doc/eco2.rst). Release 1.5's release run rebuilt these
layouts byte for byte and passed `svot_partition-spares` and
`svot_cluster-eco2` again with the release bars.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Release 1.4: spares used | within the west margin's groups | 10 of the top's 613: nine in wm3, one in wm4 (2 NAND2xp5, 2 NOR2xp33, 2 AO21x1, an OA21x2, an AO22x1, an INVx1 and a DFFHQNx1); 9 ties cut | release-1.4, `make check-spares-cells-eco2` |
| Release 1.4: frozen items | base layers, ports, pins, pin order, outline and clock tree kept with no except; no cell added, removed, resized or moved | every item held; 0 / 0 / 0 / 0; 31 nets rerouted (20 edited, 9 ties cut, 2 moved by the router) | release-1.4 (frozen), `make check-targets-eco2` |
| Release 1.4: function | equivalence with the patched RTL's synthesis and comparison with the patched RTL; the bench fails on release 1.3's function and on broken copies | both pass; the bench passes on the patched RTL and the final netlist, and fails on release 1.3's RTL and on 6 broken copies; the set/clear priority mutant is proved equivalent | release-1.4, `make bench-eco2-broken`, `make mutant-equiv-eco2` |
| Release 1.4: timing against release 1.3 | `clk` paths at most 2 ps worse; new and tapped `pclk` and shift paths met, tapped hold at most 2 ps worse | setup +37.8 ps, hold +7.3 ps in both modes, flat +20.0 / +7.3 ps, as release 1.3; new paths: hold +25.9 ps at FF, setup +4,594 ps at SS; no tapped hold path lost slack | release-1.4, `make check-targets-eco2` |
| Release 1.4: stage | at most 30 minutes on 8 threads and repeatable; no new overflow edge; router DRC 0 | 20 s in the working build and 21 s in the release run, with the same database, DEF, netlist and GDS; a second run gave the same again; no new edge; 0 | eco-2-2, release-1.4, `make eco2-repeat` |
| Release 1.4: views | LEF equal to release 1.3's; Liberty with the same pins and arcs | equal; 435 pins and 816 arcs at every corner; 51 of 2,172 tables moved by over 0.5 ps at SS, all on APB arcs but four `ray_data` arcs (1.0 ps at most) | release-1.4 |
| Release 1.4: scan | chain 9 one flop longer, every other chain as release 1.3's | 351 flops in chain 9 with the flag register through its scan mux; the others equal; shift passes | release-1.4, `make check-scan-eco2` |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | 900 MHz | partition +28.6 ps, top +37.8 ps (release 1.3 +37.8, release 1.2 +38.0), flat +20.0 ps | release-1.4, `make check-flat-timing-eco2` |
| Hold at FF with 8 ps uncertainty, every mode | met; top at least +3.9 ps, flat at least +4.6 ps | partition +8.0 ps, top +7.3 ps in both modes, flat +7.3 ps | release-1.4, `make check-targets-spares` |
| Spares: setup and hold against release 1.2 | at most 2 ps worse at each level and flat | setup -0.2 ps at the top, 0.0 elsewhere; hold unchanged | same |
| Spares: area and spread | 1% to 3% of placed cell area; every cell within 30 um of a complete group, every register within 30 um of a spare flop of its clock | partition 42.94 um² (1.28%), worst 24.1 um, registers 20.3 um; top 91.99 um² (1.83%), worst 25.5 um, registers 20.3 um (`clk`) and 15.5 um (`pclk`) | release-1.3, `make check-spares-cells` |
| Spares: frozen items | cells added equal to the spares and ties; ports, pins, pin order, outline, placement, clock tree, logic and netlist kept | 570 and 1,226 added, none moved, removed or resized; every keep item held | release-1.3 (frozen), `make check-targets-spares` |
| Spares: tie nets | each inside one global-route gcell | 285 and 613, none across a gcell edge | release-1.3 |
| Spares: stage time | at most 30 minutes a level on 8 threads, repeatable | 5 s and 52 s in the working build; a second build gave the same DEF, database and GDS | spares-1-2, release-1.3 |
| Spares: usable in metal | a metal-only trial passes the frozen check with base layers kept | passes at both levels (groups m2 and s06), a resized spare fails it | spares-1-3 |
| Earlier releases rebuilt | byte for byte | partition and top of release 1.1 and release 1.2's top: DEF and database equal to their manifests; release 1.3's partition and top: DEF, database and GDS equal to its manifest | release-1.4, `make check-rebuilt-eco2` |
| Release 1.2 ECO: cells added | at most 1.5 times the patch's 839 synthesis cells (1,258) | 813: logic 668, clock 10, hold 8, lockup 0, repeaters 127; no start cell moved, removed or resized | release-1.2, `make check-targets-eco1` |
| Release 1.2 ECO: setup against release 1.1 | at most 20 ps worse | +38.0 against +38.8 ps | same |
| Release 1.2 ECO: stage time, routed database to GDS | at most 1 hour on 8 threads, repeatable | 103 s in the working build, 110 s in the release run; a second build and the release run gave the same DEF | eco-1-2, release-1.2 |
| Release 1.2 ECO: frozen items | ports, pins, pin order, outline, placement, clock tree | kept; the tree's 205 changes are the ECO's new clock cells and sinks | release-1.2 (frozen) |
| Hold cells at the top | at most 2,000 (release 1.1) | 675 (667 in release 1.1, 8 added by the ECO) | release-1.4 |
| Top cell area and own power at the workload | release 1.1 target: below release 1.0's | 4,836.6 um² and 6.056 mW with the spares (release 1.2 4,744.6 and 6.004; release 1.1 4,620.6 and 5.878; release 1.0 5,025.1 and 6.099); release 1.4 adds no cell and the same 188.26 mW in all | release-1.3, release-1.4 |
| APB and scan shift clocks | 100 MHz, asynchronous to `clk` | timed in `func` and `shift`, met | release-1.4 |
| Input delay: rays / node load / APB | 390 ps / 500 ps / 4.5 ns | met (port budgets in the SDC) | release-1.4 |
| Output delay: intervals | 555 ps | met | release-1.4 |
| Full scan and clock gating | full scan, clock gates | 10 chains, 48,238 flops and 97 lockup latches, shift passes; chain 9 takes the flag register (351 flops), the others equal to release 1.3's lists; 383 spare flops unused and outside them | release-1.4, `make check-scan-eco2` |
| Longest scan chain | at most 5,850 flops; chains 0 to 8 within 10% of their mean | 5,431 flops (chain 8), 5,431 shift cycles a pattern; 2.1% from the mean | same |
| Clock insertion / skew over the cluster | 595 ps / 100 ps; each release within 2 ps of the one before | 537.1 ps / 58.7 ps (SS; release 1.3 the same, release 1.2 536.5 / 58.1) | release-1.4, `make check-clock-tree-eco2` |
| Skew within a partition / at the partition pins | 80 ps / 20 ps | 34.8 ps / 5.6 ps (SS), as release 1.2; the partition alone 200.4 ps insertion and 34.9 ps skew, as release 1.1 | same |
| Designed clock nets' wire | within 1% of the release before | unchanged (0.0%) on release 1.3 | same |
| Top outline | about 2:1, at most 142,260 um² | 542.052 x 262.440 um, 2.07:1, 142,256 um² | release-1.4 |
| Partition outline | near square at 54%, at most 14,580 um² | 120.528 x 120.960 um, 53.7% planned, 55.5% after layout, 55.8% with the spares | release-1.4 |
| Channels and spine | at most 12 um | 11.88 um | release-1.4 |
| Pin edges and routing layers | west in, east out; M1-M6, top M7, M8/M9 power | met (floorplan checks, sign-off routing) | release-1.4 |
| SLVT share | at most 32% | 7.0% (partition), 6.9% (cluster) | release-1.4, `make check-slvt-eco2` |
| Static IR drop per rail, partition (FF, 0.77 V) | 0.8% | 0.546% VDD, 0.415% VSS | release-1.4 |
| Static IR drop per rail, top (TT, 0.7 V) | 1.6% | 1.001% VDD, 1.036% VSS | release-1.4 |
| Both levels combined, at the virus power | 2.4% (3% at 1.25 times) | 1.546% VDD at `u_partition_2`, 1.451% VSS | release-1.4, `make ir-maps-eco2` |
| Power over the workload's steady window | estimate | 22.78 mW a partition (FF), 188.26 mW in all (TT); the spares add 0.05 mW a partition and 0.05 mW at the top, mostly their flops' clock pins | release-1.4 |
| Step rate, every slot full | at least 0.98 per partition | 0.999 | release-1.4 (bench) |
| Step rate, ten rays in flight a partition | at least 0.98 per partition | 0.9932 mean, 0.9914 lowest (partition 2, `make bench-rates`, release 1.1's RTL) | release-1.4 (bench) |
| Ray rate, 256 rays into an empty cluster | at least 0.95 | 0.966 | release-1.4 (bench) |
| Next step of a ray | at most 9 cycles | assertion live in every bench run | release-1.4 (bench) |
| SRAM macros | 96 | 96 (12 per partition) | release-1.4 |
| Partition cells | about 26,000 estimated | 16,317 (synthesis), 19,903 placed, 20,473 with the spares | release-1.4 |
| Top cells of its own | about 15,000 estimated | 17,795 (synthesis), 26,489 placed, 27,715 with the spares | release-1.4 |
| Cells in all | about 223,000 estimated | 191,499 placed with the spares (185,713 without) | release-1.4, `make check-slvt-eco2` |
| No control output unknown after reset | none | none, on the patched RTL and the partition's netlist | release-1.4, `make check-x-reset-eco2` |
| Line / branch coverage, mutants caught (all / control) | 90%, 85% / 70% | 98.5% / 97.6% and 96.7% / 100% (partition), 98.9% / 98.0% and 96.7% / 90% (release 1.3's top) | release-1.4 |

### Open items and known weaknesses

- The fault of design review G5 is latent in release 1.4's bench: its APB
  monitor samples at falling `pclk` edges and misses a setup phase that
  starts and ends in one low half of `pclk`. At 1.111 ns no transfer of
  the bench starts there, so every run passes; a copy of the corrected
  bench with the falling-edge copy put back passed `access_error` at
  1.111 ns in a scratch run and fails it at 1.0 ns (`make
  check-bad-monitor-ghz`). The corrected bench passes every run on
  release 1.4's sources at 1.111 ns (`make bench-ghz`). Release 1.4's
  configurations, bench and figures stay as released (runs/ghz-bench-2.rst).
- In sign-off's bench check (Verilator 5.046) the slave takes the master's
  changes at a `pclk` edge at that same edge, one cycle earlier than in the
  project's simulator; both pass every run, since the slave does not read
  `penable`. The corrected monitor reads a copy of the bus taken while
  `pclk` is low, which is the same in both; the bench's master still
  drives the bus at the edges on which the slave samples it.
- The grade meets its inputs' hold with delay cells in front of the
  register pins that miss it (664 at the top), more cells than one padding
  a port, so that port paths such as `nld_valid` into `u_node_load.ready_q`
  keep their setup. The output stage's entries clock 56 ps before the port
  registers' mean at SS and 40 ps after it at FF, so their `ivl_ready`
  paths need both, and they set the top's worst setup (+21.8 ps).
- The top reached its margin only when repaired to it (21 ps): two tops
  that differed by 1 nm of pin width ended at +62.0 and +2.4 ps when
  repaired to the 900 MHz grade's 2 ps (runs/ghz-layout-1.rst).
- The spine at column 1's hop stays near its capacity: the grade's first
  tops overflowed there by 6 and 9 tracks, and the hop fences' spine
  stretch is filled to 75% for the grade (85% at 900 MHz).
- On release 1.4 the flat timing and sign-off read the partition's slab
  path 13.5 ps apart beyond the extraction's 8.2 ps, because the two
  timers give some complex AO and OA cells different delays at the same
  slew and load (OA332x1 C1 to Y 38.8 against 45.2 ps); the cause is not
  traced. The plan also gives the bank's setup as 55 ps with the derate,
  where the timer applies the check unscaled (50 ps), and allows 40 um of
  spine wire at the partition boundary, where the farthest register sits
  88 um from its pin (the boundary keeps +400 ps).
- The grade's spare plan keeps a tie's row 0.1 um inside its gcell row,
  after a tie wire ran 0.03 um into the next gcell; the 900 MHz grade's
  spares keep their plan, which a tie wire never crossed.
- With wm3 and wm4 left out, 1,026 of the top's 26,489 cells lie more
  than 30 um from a complete group of unused spares (worst 40.3 um, at the
  west edge); wm3 and wm4 keep 16 unused cells between them, including a
  `pclk` flop. The figure is release 1.4's and is not held to the bound.
- The spare check reads pins against the connection list from one DEF, so
  an existing cell moved onto another existing net outside the list is
  left to sign-off's equivalence and frozen checks. The scan shift check
  does not compare the spare flop's clock leaf with its neighbours'; the
  stage and the plan put them on one leaf.
- The proof of the set/clear priority mutant pairs no registers one to
  one (the strict pairing ends with no answer on the register file, with or
  without the mutant); it rests on free registers from a shared state.
- The bench can't tell a clear at the end of the setup phase from one at
  the completion, since a `STATUS` write has no wait state, and it does
  not drive `presetn` low during a refused transfer or both resets at once,
  which the specification leaves open.
- The request expected sign-off's constraint check to refuse a spare
  flop with a tied clock pin; in a scratch run with its D tied too, the
  constraint and clock checks passed (runs/spares-1-1.rst). The spare
  flops hang on leaves all the same.
- For release 1.3's spares the router moved 536 existing nets within
  6.3 um of the groups at the top (14 in the partition), and for release
  1.4 two more in the west margin; none is a designed clock net. Release
  1.4's stage rewires each tapped net whole, so ten existing nets were
  rerouted; their hold paths kept or gained slack.
- The spare check measures a tie net's extent from its segments and vias,
  not the router's minimum-area patches, one of which reached 8 nm past a
  gcell line on two partition tie nets in an earlier build.
- Release 1.3's trial layouts were checked for frozen items and routing
  only; no timing, extraction or function ran on them.
- Release 1.2's ECO rounds left dont_touch on 35,195 of the top database's
  instances, which a later metal change must lift on the cells it rewires
  (release 1.4's stage lifted it from the 2 objects it rewired and set it
  again).
- Release 1.2's functional comparison, like release 1.1's, holds the
  partitions' scan inputs at 0.
- The stall counters' upper bits (15 to 31 of `RAY_STARVED`, 14 to 31 of
  `INTERVAL_STALLS`) are beyond every bench run; wrap at 2^32 is stated in
  the specification and covered by equivalence in the netlist only.
- The ECO's slew repair added 110 buffers, most behind new drivers whose
  wires pass the partitions' edges, which the router holds to a tighter
  slew than the limits do.
- The bench reads the snapshot window from the `apb_pready` timing; in
  zero-delay simulation the copy always lands on the same `clk` edge, so
  the window's "either way" cycle is never taken the other way.
- Setup at the top fell from +147.6 ps (release 1.0) to +38.8 ps (release
  1.1) and +38.0 ps (release 1.2) at SS. Its input ports'
  hold is now read as sign-off reads it, and the hold cells that it needs
  sit on the worst setup path (`nld_valid` into `u_node_load.ready_q`).
- The spine at the partitions' scan pins of columns 1 and 2 is full on
  every horizontal layer. The designed clock nets are detached during each
  global route so that the router counts them (runs/cluster-clock-route-1.rst);
  a change there may still overflow.
- The router reads a few endpoints far worse than sign-off (setup up to
  43.2 ps, hold up to 27.1 ps, on the safe side); the cause is not traced.
  It reads setup at most 0.5 ps and hold at most 2.8 ps better.
- The functional comparison holds the partitions' scan inputs at 0
  (`signoff/svot_cluster.toml`), because the balanced chains feed three
  partitions' scan inputs from the top's flops.
- The scan shift check simulates without delays, so it shows the chains
  shift through the lockup latches but not the phase on which each opens;
  sign-off's slack check times them.
- Surviving mutants of sign-off's default draw: bit 26 of the counter read
  mux needs 2^26 events; `reset_store_n` stuck at 1 is proved equal to the
  RTL from reset on the ray-state store, with reads only of entered slots
  (`make mutant-equiv`), and argued for the partition; `result_valid` stuck
  at 1 shows only when `scan_mode` toggles in functional use or a ray
  queue overruns, which the credits prevent, and no proof finished. The
  survivors of seeds 1 to 4 are listed with their reasons in
  runs/sampled-checks-1.rst; none is proved.
- The bench sees only the cluster's step count, so sign-off's figure for
  ten rays in flight is the mean. The lowest partition's rate comes from
  a probe inside the RTL (`make bench-rates`), outside sign-off.
- The top's IR check counts each partition with its power at FF and the
  top at TT, the pessimistic pairing of the two corners.
- What sign-off leaves out, by its own notes: DRC on a draw of windows
  (with seeds 1 to 4 on release 1.0's layouts as well: 83 of the
  partition's 169 windows and about 749 of the top's 1,485), LVS by
  tracing metal to the cells' pins (the kit has no LVS deck), one set of
  RC rules for every corner, and no glitch power.
- The SRAM power is the specification's estimate per macro, so power and
  IR drop are estimates too.
- The locked limits plan 52,000 partition and 30,000 top cells against the
  requirements' estimates of about 26,000 and 15,000, and the placed total
  is about 185,000 cells against "about 223,000", from the RTL as
  specified. No unit was padded to reach the estimates.

## Use

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Verilator, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

Test command (what CI runs):

    make ci

Other targets:

| Command | What it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make partition-place` | partition from RTL to a placed database |
| `make cluster-place` | top from RTL to a placed database |
| `make bench` | every testbench run on the RTL in the simulator |
| `make bench-rates` | the ten-rays run with a probe of each partition's step rate |
| `make bench-mutants` | plants the mutants in `tests/cases/mutants/` and requires the bench to fail on each |
| `make mutant-equiv` | equivalence of the `reset_store_n` mutant with the RTL from reset |
| `make signoff` | every level to GDS in the order of the releases (release 1.1's partition and top, release 1.2's ECO, release 1.3's spares, release 1.4's metal-only ECO, release 1.5's 1 GHz grade of both levels), the check that releases 1.1 to 1.4 came out byte for byte, the whole sign-off runs of both grades' newest layouts (`svot_partition-spares` and `svot_cluster-eco2` at 900 MHz, `svot_partition_1ghz` and `svot_cluster_1ghz` at 1 GHz), both grades' own checks, targets and IR maps |
| `make signoff-earlier` | after `make signoff`: the whole sign-off runs of `svot_partition`, `svot_cluster`, `svot_cluster-eco1`, `svot_cluster-spares`, `svot_partition-spares` and `svot_cluster-eco2`, with the own checks and targets of releases 1.1 to 1.4 |
| `make ghz-layouts` | the 1 GHz grade of both levels from release 1.4's RTL to GDS and views, in `build/ghz` (the plan, 1 GHz grade) |
| `make checks-ghz` | the grade's own checks and targets, after its sign-off runs |
| `make ghz-repeat` | the grade's layouts again in `build/ghz_repeat`, compared byte for byte |
| `make bench-ghz`, `make bench-rates-ghz` | the grade's bench (release 1.4's with its monitor corrected) at 1.0 and 1.111 ns, and the ten-rays probe at 1.0 ns |
| `make bench-ghz-access-error` | the `access_error` run at 0.95, 0.98, 1.0, 1.01, 1.111 and 1.2 ns |
| `make bench-ghz-broken`, `make check-bad-monitor-ghz` | the grade's bench on release 1.3's RTL and the broken copies at 1.0 and 1.111 ns, where it must fail, and two bad monitors (`tests/cases/monitor_bad`) that must fail with their own messages at 1.0 ns |
| `make ghz-pin-table` | the top's pin table from release 1.4's abstract, compared with the committed one |
| `make spares` | release 1.3's spare cells on both levels' released layouts, to GDS and views (the plan, Spare cells) |
| `make checks-spares` | the own checks and targets of release 1.3, after its sign-off runs |
| `make spares-trial` | the metal-only trial on one group at each level, in `build/spares_trial` (never released) |
| `make eco1-sources` | copies `rtl/` and `tb/` to `build/eco1/src` and applies the patches in `eco/` |
| `make eco1-gds` | the ECO of release 1.2 on release 1.1's routed top, to GDS (doc/eco1.rst) |
| `make checks-eco1` | the own checks and the ECO's targets on the ECO's layout, after its sign-off run |
| `make cluster-slack` | sign-off's slack and electrical groups (or `CLUSTER_SLACK_CHECKS`) on the routed top |
| `make cluster-correlation` | the router's timing of the routed top beside a sign-off run's |
| `make eco2-sources` | copies `rtl/` and `tb/` to `build/eco2/src` and applies release 1.2's and release 1.4's patches |
| `make eco2-global` | release 1.4's stage to the global route, with its new and tapped paths on the router's estimate |
| `make eco2-gds` | release 1.4's metal-only ECO on release 1.3's routed top, to GDS (doc/eco2.rst) |
| `make eco2-repeat` | the stage again in a folder of its own, compared byte for byte |
| `make bench-eco2`, `make bench-eco2-broken` | release 1.4's bench on its patched RTL, and on release 1.3's RTL and the broken copies, where it must fail |
| `make mutant-equiv-eco2` | equivalence of the set/clear priority mutant with the patched register file |
| `make checks-eco2` | the own checks and targets of release 1.4, after its sign-off runs |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, routed DEF and database, voltage tables and IR maps, limits, spare cell lists, power and bump tables of both levels of the 1 GHz grade in `build/handoff_1ghz` (doc/integration.rst) |
| `make handoff-900` | after `make signoff` (or `make signoff-earlier`): the same set of the 900 MHz grade in `build/handoff`, from release 1.3's partition and release 1.4's top |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (frozen at release 1.1) |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `svot_cluster` (frozen at release 1.1) |
| `eco/` | release 1.2's RTL and bench patches, the ECO's blocks and its anchor nets; release 1.4's RTL and bench patches; release 1.5's correction of the bench's APB monitor (`tb3.patch`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, inputs of the own checks |
| `constraints/` | SDC by level and mode, the 1 GHz grade's in `*_1ghz/` |
| `flow/` | floorplan, power grid, scan, placement and later stages, by level; release 1.2's ECO (`eco1/`), release 1.3's spare cells (`spares/`) and release 1.4's metal-only ECO with its connection list (`eco2/`); the 1 GHz grade's settings in `*/grade_1ghz.tcl` and `ghz*.mk` |
| `tools/` | tool commands, the synthesis script, versions |
| `scripts/` | own checks: floorplan rules, scan shift, X after reset, clock tree, flat timing, spare cells, release targets |
| `signoff/` | sign-off configurations and locked limits; open sign-off items would stand in `tb/pending`, which holds none |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the specification: interface, plan, design review, integration, the ECOs |
| `runs/` | the table of runs and a record of each run that decided something |
