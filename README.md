# Varazzene-SVOT

Varazzene-SVOT is the sparse voxel octree traversal cluster of a
neural-rendering accelerator. It takes rays on its west edge, walks each one
through a coarse occupancy octree of 1,024 nodes and sends the occupied leaf
intervals along the ray to the sampling stage on its east edge. The cluster
is eight hardened partitions (`svot_partition`) in two rows of four around a
central spine that holds the top logic (`svot_cluster`), built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed partition](doc/images/partition_routed.png)

The routed partition: four node banks in two facing columns around the step
logic, ray-state macros along the north edge, stack macros on the flanks and
every pin on the south edge.

![Routed top](doc/images/cluster_routed.png)

The routed top of release 1.1: the eight partitions in two rows, the top
logic in the spine between them and in the channels, inputs on the west
edge and interval outputs on the east edge.

## Status

Release 1.1 is commit `d846cb6`, and release 1.0 is commit `10f6770`
(the repository holds no tag). Release 1.1 keeps the RTL, the bench and the
partition's layout of release 1.0 and changes the top's flow: the designed
clock trunk and H-tree are routed first and kept, the scan chains are
stitched on the built clock tree and balanced, and hold is repaired only
where it misses, on parasitics extracted as sign-off extracts them
(runs/cluster-clock-route-1.rst). `make signoff SIGNOFF_FLAGS=--record`
from a clean clone gave SIGNOFF PASS at both levels with every own check
and release target met (runs/signoff-make-6.rst), and the figures below
come from that run unless the table names another. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of `d846cb6` then gave SIGNOFF
PASS with the release bars at both levels, found run 6's figures again, and
`make handoff` wrote the hand-off set (runs/release-1.1.rst). RTL
is frozen (runs/rtl-freeze.rst). Nothing is pending (signoff/pending is
absent).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | 900 MHz | partition +28.6 ps, top +38.8 ps, flat +20.0 ps | signoff-make-6, `make check-flat-timing` |
| Hold at FF with 8 ps uncertainty, every mode | met; top at least +3.9 ps, flat at least +4.6 ps (release 1.1) | partition +8.0 ps, top +7.3 ps in both modes, flat +7.2 ps | signoff-make-6, `make check-targets` |
| Hold cells at the top | at most 2,000 (release 1.1) | 667 (6,066 in release 1.0) | signoff-make-6, `make check-targets` |
| Top cell area and own power at the workload | below release 1.0's (release 1.1) | 4,620.6 um² against 5,025.1; 5.878 mW against 6.099 | signoff-make-6, `make check-targets` |
| APB and scan shift clocks | 100 MHz, asynchronous to `clk` | timed in `func` and `shift`, met | signoff-make-6 |
| Input delay: rays / node load / APB | 390 ps / 500 ps / 4.5 ns | met (port budgets in the SDC) | signoff-make-6 |
| Output delay: intervals | 555 ps | met | signoff-make-6 |
| Full scan and clock gating | full scan, clock gates | 10 chains, 48,042 flops and 97 lockup latches, shift passes | signoff-make-6, `make check-scan-cluster` |
| Longest scan chain | at most 5,850 flops (release 1.1) | 5,313 flops, so 5,313 shift cycles a pattern (7,860 in release 1.0) | signoff-make-6, `make check-scan-cluster` |
| Clock insertion / skew over the cluster | 595 ps / 100 ps | 536.2 ps / 58.0 ps (SS) | signoff-make-6, `make check-clock-tree-cluster` |
| Skew within a partition / at the partition pins | 80 ps / 20 ps | 34.8 ps / 5.6 ps (SS) | same |
| Designed clock nets, wire growth after their own route | at most 10% | 0.3% | same |
| Top outline | about 2:1, at most 142,260 um² | 542.052 x 262.440 um, 2.07:1, 142,256 um² | signoff-make-6 |
| Partition outline | near square at 54%, at most 14,580 um² | 120.528 x 120.960 um, 53.7% planned, 55.5% after layout | signoff-make-6 |
| Channels and spine | at most 12 um | 11.88 um | signoff-make-6 |
| Pin edges and routing layers | west in, east out; M1-M6, top M7, M8/M9 power | met (floorplan checks, sign-off routing) | signoff-make-6, `make cluster-ci` |
| SLVT share | at most 32% | 7.1% (partition), 7.1% (cluster) | signoff-make-6, `make check-slvt-cluster` |
| Static IR drop per rail, partition (FF, 0.77 V) | 0.8% | 0.545% VDD, 0.415% VSS | signoff-make-6 |
| Static IR drop per rail, top (TT, 0.7 V) | 1.6% | 0.998% VDD, 1.034% VSS | signoff-make-6 |
| Both levels combined, at the virus power | 2.4% (3% at 1.25 times) | 1.544% VDD at `u_partition_2`, 1.449% VSS | signoff-make-6, `make ir-maps` |
| Power over the workload's steady window | estimate | 22.73 mW a partition (FF), 187.69 mW in all (TT) | signoff-make-6 |
| Step rate, every slot full | at least 0.98 per partition | 0.999 | signoff-make-6 (bench) |
| Step rate, ten rays in flight a partition | at least 0.98 per partition | 0.9932 mean, 0.9914 lowest (partition 2, `make bench-rates`) | signoff-make-6 (bench) |
| Ray rate, 256 rays into an empty cluster | at least 0.95 | 0.966 | signoff-make-6 (bench) |
| Next step of a ray | at most 9 cycles | assertion live in every bench run | signoff-make-6 (bench) |
| SRAM macros | 96 | 96 (12 per partition) | signoff-make-6 |
| Partition cells | about 26,000 estimated | 16,317 (synthesis), 19,903 placed | signoff-make-6 |
| Top cells of its own | about 15,000 estimated | 16,956 (synthesis), 25,676 placed | signoff-make-6 |
| Cells in all | about 223,000 estimated | 184,900 placed | signoff-make-6, `make check-slvt-cluster` |
| No control output unknown after reset | none | none, on RTL and the partition's netlist | signoff-make-6, `make check-x-reset` |
| Line / branch coverage, mutants caught (all / control) | 90%, 85% / 70% | 98.5% / 97.6% and 96.7% / 100% (partition), 98.8% / 98.0% and 96.7% / 90% (top) | signoff-make-6 |

### Open items and known weaknesses

- Setup at the top fell from +147.6 to +38.8 ps at SS. Its input ports'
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
| `make signoff` | every level to GDS, both whole sign-off runs, the own checks, the release targets and the IR maps |
| `make cluster-slack` | sign-off's slack and electrical groups (or `CLUSTER_SLACK_CHECKS`) on the routed top |
| `make cluster-correlation` | the router's timing of the routed top beside a sign-off run's |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, routed DEF and database, voltage tables and IR maps, limits, power and bump tables of both levels in `build/handoff` (doc/integration.rst) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `svot_cluster` |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and later stages, by level |
| `tools/` | tool commands, the synthesis script, versions |
| `scripts/` | own checks: floorplan rules, scan shift, X after reset, clock tree |
| `signoff/` | sign-off configurations, locked limits, and the pending items when there are any |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the specification: interface, plan, design review, integration |
| `runs/` | the table of runs and a record of each run that decided something |
