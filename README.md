# Varazzene-SVOT

Varazzene-SVOT is the sparse voxel octree traversal cluster of a
neural-rendering accelerator. It takes rays on its west edge, walks each one
through a coarse occupancy octree of 1,024 nodes and sends the occupied leaf
intervals along the ray to the sampling stage on its east edge. The cluster
is eight hardened partitions (`svot_partition`) in two rows of four around a
central spine that holds the top logic (`svot_cluster`), built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed partition](doc/images/partition_placed.png)

The placed partition: four node banks in two facing columns around the step
logic, ray-state macros along the north edge, stack macros on the flanks and
every pin on the south edge.

## Status

The design is **not signed off**. The RTL, its testbench and both levels
through placement are done; clock trees, routing, GDS and the whole sign-off
runs are open. Figures below come from commit `a2e9cf4` (RTL) and the runs
named in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells | about 26,000 planned | 16,329 (synthesis) | partition-place-1 |
| Top cells of its own | about 15,000 planned | 17,120 (synthesis) | cluster-place-1 |
| SRAM macros | 96 | 96 (12 per partition) | cluster-place-1 |
| Step rate, workload | at least 0.98 per partition | 0.999 | bench workload |
| Ray rate, 256 rays into an empty cluster | at least 0.95 | 0.966 | bench workload |
| Partition WNS after placement, SS | -56 ps or better | +28.5 ps | partition-place-1 |
| Top WNS after placement, SS | -56 ps or better | +77.7 ps | cluster-place-1 |
| Partition utilization | 54% | 54.2% | partition-place-1 |
| SLVT share | at most 32% | 5.3% (partition) | partition-place-1 |
| Setup and hold, all modes and corners, routed | met | not run | |
| Insertion / skew | 595 ps / 100 ps cluster, 80 ps partition | not run | |
| Static IR drop at the virus load | 0.8% partition, 1.6% top | not run | |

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
