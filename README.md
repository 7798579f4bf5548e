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

The design is **signed off**: `make signoff` from a clean clone of commit
`d2a5435` gave SIGNOFF PASS for `svot_partition` and for `svot_cluster`, and
every own check passed (runs/signoff-make-4.rst; its sign-off lines are in
runs/excerpts/). RTL is frozen (runs/rtl-freeze.rst, with one later change
for the spine). `make handoff` writes the views for chip integration. Nothing
is pending (signoff/pending is absent). Figures come from that run unless the
table names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells | about 26,000 planned | 16,317 (synthesis), 19,903 placed | signoff-make-4 |
| Top cells of its own | about 15,000 planned | 16,956 (synthesis), 30,824 placed | signoff-make-4 |
| SRAM macros | 96 | 96 (12 per partition) | signoff-make-4 |
| Step rate, workload | at least 0.98 per partition | 0.999 | signoff-make-4 (bench) |
| Ray rate, 256 rays into an empty cluster | at least 0.95 | 0.966 | signoff-make-4 (bench) |
| Partition setup / hold, all modes and corners | met | +28.6 ps SS / +8.0 ps FF | signoff-make-4 |
| Partition skew / insertion | 80 ps / 215 ps | 24.4 ps / 192 ps (SS) | signoff-make-4 |
| Partition hold cells | about 2,000 reserved | 1,629 | partition-signoff-3 |
| Partition static IR drop | 0.8% per rail | 0.484% VDD, 0.379% VSS | signoff-make-4 |
| Top setup / hold, top's own paths | met | +147.6 ps SS / +3.9 ps FF | signoff-make-4 |
| Top slew at SS | 0.32 ns | 0.1662 ns | signoff-make-4 |
| Top static IR drop | 1.6% per rail | 0.895% VDD, 0.927% VSS | signoff-make-4 |
| Power over the workload's steady window | estimate | 20.36 mW a partition, 168.99 mW in all | signoff-make-4 |
| Flat setup / hold across the hierarchy | met | +20.0 ps SS / +4.6 ps FF | signoff-make-4, `make check-flat-timing` |
| Insertion / skew, flat | 595 ps / 100 ps | 512.8 ps / 51.2 ps (SS) | signoff-make-4, `make check-clock-tree-cluster` |
| Skew in a partition / partition pins | 80 ps / 20 ps | 34.8 ps / 7.5 ps (SS) | same |
| Scan shift, every chain | all pass | 10 chains, 48,042 flops, 7,924 cycles | signoff-make-4, `make check-scan-cluster` |
| Scan wires across a spine cut | at most 16 | chain 8 crosses each cut once | cluster-spine-3 |
| Spine M4 and M6 tracks free | at least 30% | 48.5% at the busiest cut | cluster-spine-3 |
| No control output unknown after reset | none | none, on RTL and the partition's netlist | signoff-make-4, `make check-x-reset` |
| SLVT share | at most 32% | 7.1% (partition), 6.9% (cluster) | signoff-make-4, `make check-slvt-cluster` |
| Line / branch coverage | at least 90% | 98.8% / 98.0% (top bench) | signoff-make-4 |

### Open items and known weaknesses

- Hold at the top's FF corner is the thinnest margin: +3.9 ps at sign-off,
  +4.6 ps flat. The router's extraction gives the clock trunk 5 to 6% less
  capacitance than sign-off's, and its timer counts a port budget's
  reference register earlier at SS; the top's tree and route stages pad
  every endpoint near the hold margin to cover this, at the cost of 6,066
  hold cells, most of them on shift paths (runs/signoff-make-2.rst). Repair
  only where missed gave 3,647 cells but failed input-port hold at FF
  (runs/signoff-make-3.rst, with four trials that were not committed).
- Three mutants survive and keep their reasons: bit 26 of the counter read
  mux needs 2^26 events, far beyond a short run; `result_valid` of
  `ray_setup` stuck at 1 and `reset_store_n` stuck at 1 change no output
  that the RTL lets through (reasoned from the RTL, not proved).
- What sign-off leaves out, by its own notes: DRC of the top on 297 of its
  1,485 windows, LVS by tracing metal to the cells' pins (the kit has no LVS
  deck), one set of RC rules for every corner, and no glitch power.
- The SRAM power is the specification's estimate per macro, so power and IR
  drop are estimates too.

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
| `make signoff` | every level to GDS, both whole sign-off runs, the own checks and the IR maps |
| `make handoff` | every level to GDS, and GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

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
