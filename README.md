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

## Status

The design is **not signed off**. `svot_partition` gives SIGNOFF PASS in a
whole sign-off run (runs/partition-signoff-2.rst). The top is routed to GDS,
but its whole sign-off run has not been made, and flat timing across the
hierarchy misses setup at SS. Figures come from the runs named below, on
commit `1cca8ad` and later; the flat and clock figures of the top come from
the routed top of the top's first full flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells | about 26,000 planned | 16,317 (synthesis), 21,728 placed | partition-signoff-2 |
| Top cells of its own | about 15,000 planned | 17,120 (synthesis) | cluster-place-1 |
| SRAM macros | 96 | 96 (12 per partition) | cluster-place-1 |
| Step rate, workload | at least 0.98 per partition | 0.999 | partition-signoff-2 (bench) |
| Ray rate, 256 rays into an empty cluster | at least 0.95 | 0.966 | partition-signoff-2 (bench) |
| Partition setup / hold, all modes and corners | met | +30.0 ps SS / +11.0 ps FF | partition-signoff-2 |
| Partition skew / insertion | 80 ps / 215 ps | 24.6 ps / 192 ps (SS) | partition-signoff-2 |
| Partition static IR drop | 0.8% per rail | 0.743% VDD, 0.717% VSS | partition-signoff-2 |
| Top placed WNS, SS | -56 ps or better | +77.7 ps | cluster-place-1 |
| Top setup / hold, top's own paths | met | +17.3 ps / +7.3 ps (scratch slack run) | top flow |
| Flat setup across the hierarchy, func SS | met | **-138.3 ps** (open) | top flow, scripts/flat_timing.py |
| Insertion / skew, flat | 595 ps / 100 ps | 510.8 ps / 59.4 ps (SS) | top flow, scripts/clock_tree_report.py |
| Skew in a partition / partition pins | 80 ps / 20 ps | 35.2 ps / 7.9 ps | same |
| Top static IR drop | 1.6% per rail | not run | |
| SLVT share | at most 32% | 6.6% (partition) | partition-route-3 |

Open items stand in [signoff/pending](signoff/pending) with their figures.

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
| `make signoff` | every level to GDS, then the sign-off runs |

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
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the specification: interface, plan, design review, integration |
| `runs/` | the table of runs and a record of each run that decided something |
