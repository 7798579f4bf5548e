# Varazzene-SVOT

Varazzene-SVOT is the sparse voxel octree traversal cluster of a
neural-rendering accelerator. It takes rays on its west edge, walks each one
through a coarse occupancy octree of 1,024 nodes and sends the occupied leaf
intervals along the ray to the sampling stage on its east edge. The cluster
is eight hardened partitions (`svot_partition`) in two rows of four around a
central spine that holds the top logic (`svot_cluster`), built in ASAP7 in two
speed grades, 900 MHz and 1 GHz at the slow corner (SS, 0.63 V, 100 C), which
take the same place on the chip.

![Routed top, 1 GHz grade](doc/images/cluster_1ghz_routed.png)

The routed top of release 1.6's 1 GHz grade: the partitions in two rows, the
top logic in the spine and the channels, rays, node load and APB on the west
edge, intervals on the east edge. The 900 MHz grade's top has the same
outline, pins and partition places.

## Status

Both grades are signed off in release 1.6, commit `9d57d4c`: `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of it, with an empty build folder,
gave SIGNOFF PASS with the release bars for all four configurations, every
own check and target passed, and the mutant proof held
([runs/release-1.6.rst](runs/release-1.6.rst)). Release 1.6 repairs three
faults of the RTL (the APB port's close after a short `presetn` pulse,
`STATUS` after an APB reset, and the setup hold spacing under interval
backpressure) and times `scan_en` in shift at the top, and lays out both
grades anew on the repaired RTL
([runs/release-1.6-layout-1.rst](runs/release-1.6-layout-1.rst)).

`make signoff` builds and signs off release 1.6 alone, with the release
bars (`SIGNOFF_FLAGS` is `--release` unless set otherwise): the grades'
targets require SIGNOFF PASS with those bars, so a run without them fails
its own checks. Run signoff-make-8 ran `make signoff` at `71f32fc`
in a clean clone whose build folder held the layouts that `make signoff` of
`8460132` had built there (up to date, not built anew): exit 0, SIGNOFF PASS
with the release bars for all four configurations and all targets met
([runs/signoff-make-8.rst](runs/signoff-make-8.rst)). The layouts, targets
and checks of releases 1.0 to 1.5 stay in the tree for reference but are no
longer part of `make signoff` or CI. They run as they were at commit
`81f6be3`, the last with them in `make signoff`; run signoff-make-7, on
`34070d1`, rebuilt releases 1.1 to 1.4 byte for byte. The figures below come from the release run
of `9d57d4c`. What each release changed and every figure with its run are
in the [release notes](doc/release_notes.rst).

## Targets and results

A run is named by its record in `runs/` (run release-1.6 is
[runs/release-1.6.rst](runs/release-1.6.rst)).

| Specification's target | 900 MHz | 1 GHz | Run |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS, 29 and 30 checks | SIGNOFF PASS, 29 and 30 checks | release-1.6 |
| Setup at SS, 5% OCV, 33 ps uncertainty: partition / top / flat | +32.8 / +173.4 / +30.2 ps at 1.111 ns | +27.4 / +27.8 / +21.5 ps at 1.000 ns | release-1.6 |
| Hold at FF, 8 ps uncertainty, both modes: partition / top / flat | +7.8 / +6.7 / +7.0 ps | +8.1 / +7.3 / +7.4 ps | release-1.6 |
| APB and scan shift 100 MHz, asynchronous | met in `func` and `shift`; `scan_en` +4,360 ps setup, +12.9 ps hold | met; `scan_en` +4,317 ps, +25.1 ps | release-1.6, release-1.6-layout-1 |
| Port delays: rays 390 ps, node load 500 ps, APB 4.5 ns, intervals 555 ps | met | met | release-1.6 |
| Clock insertion 595 ps / skew 100 ps, 80 ps in a partition | 529.0 / 48.3 / 21.1 ps | 538.6 / 71.9 / 25.6 ps | release-1.6 |
| Full scan and clock gating | 10 chains, longest 5,332 flops, shift passes | 10 chains, longest 5,330 flops, shift passes | release-1.6 |
| Top about 2:1, channels at most 12 um, partitions near square at 54% | 542.052 x 262.440 um (2.07:1), 11.88 um, 120.528 x 120.960 um at 54.2% | the same outlines | release-1.6 |
| Pins west in, east out; M1-M6, top M7, M8/M9 power | met, the top's pins as release 1.4's | met, the same pins | release-1.6 |
| SLVT at most 32%: partition / cluster | 7.7% / 7.5% | 7.9% / 7.7% | release-1.6 |
| Static IR drop 3% at 1.25 times the virus power (2.4% at it), worst rail | 1.479% VDD at `u_partition_2` | 1.637% VSS at `u_partition_1` | release-1.6 |
| Power at the workload, partition (FF) / all (TT), estimates | 22.90 / 189.22 mW | 25.58 / 211.46 mW | release-1.6 |
| Step rate, slots full / ten rays in flight, at least 0.98 | 0.999 / 0.9932 | 0.999 / 0.9932 | release-1.6 |
| Ray rate into an empty cluster, at least 0.95 | 0.966 | 0.966 | release-1.6 |
| Next step of a ray within 9 cycles | a monitor in every partition in every bench run of the make targets, the RTL assertion in sign-off's | the same | release-1.6 |
| Cells placed: partition about 26,000, top about 15,000, about 223,000 in all (estimates) | 20,437 / 27,683 / 191,179 | 20,870 / 27,824 / 194,784 | release-1.6 |
| SRAM macros: 96 | 96 | 96 | release-1.6 |
| Sign-off's bar, lines / branches 90%: partition; top | 98.482 / 97.619%; 98.879 / 97.727% | the same | release-1.6 |
| Sign-off's bar, mutants 85% all / 70% control: partition; top | 29 of 30 / 20 of 20; 29 of 30 / 17 of 20 | the same | release-1.6 |

## Open items

- Surviving mutants at the top: `result_valid` stuck at 1 (ray setup) is
  proved equal to the RTL from reset behind the ray queue's credit limit by
  model checking (`make mutant-proofs`), within the limits the release notes
  give; `reset_store_n` stuck at 1 is proved on the store unit only; bit 26
  of the counter read mux is not proved; the new backpressure term with its
  ready count stuck at 0 is invisible to sign-off's bench, which can't
  reach inside the design, and the project's bench fails it with its
  partition monitor (`make bench-ghz-broken`).
  [Release 1.6, Open items](doc/release_notes.rst)
- The APB reset bound of the interface specification (23 or 26 `pclk`
  edges) was measured outside the repository; the bench checks that the
  access waits and completes, not the bound. A pulse ending within the
  capture flop's setup and clear window can still close the port one edge
  late. [Release 1.6, Open items](doc/release_notes.rst)
- `scan_en`'s paths to the other shift clock's registers are timed with
  the clocks' edges aligned, with over 4.3 ns of setup to spare.
  [Release 1.6, Open items](doc/release_notes.rst)
- The 1 GHz top reached its setup margin only when repaired to it
  (+27.8 ps against +20 ps). The spine is full at column 1's hop and the
  scan pins of columns 1 and 2: the 1 GHz top fills that stretch to 70%,
  and spare groups s06 and s10 spread over up to 30 um there.
  [runs/release-1.6-layout-1.rst](runs/release-1.6-layout-1.rst)
- AO/OA cell delays, traced: the router's timer adds delay where one net
  drives several inputs of a cell, and sign-off reads the Liberty's slowest
  arc alone; the flat timing is the pessimistic side. On release 1.1's top
  the router reads 135 output ports and 194 scan lockup latch paths worse
  than sign-off, cause not traced.
  [runs/timer-cells-1.rst](runs/timer-cells-1.rst),
  [runs/timer-cells-2.rst](runs/timer-cells-2.rst)
- The bench does not drive `presetn` low during a refused APB transfer,
  and the stall counters' upper bits are covered by equivalence only.
  [Releases 1.4 and 1.2, Open items](doc/release_notes.rst)
- The functional comparison holds the partitions' scan inputs at 0, and the
  scan shift check runs without delays.
  [Release 1.1, Open items](doc/release_notes.rst)
- Sign-off samples DRC windows, traces metal for LVS, uses one set of RC
  rules and no glitch power. SRAM power, and so power and IR drop, are
  estimates. [Release 1.0, Open items](doc/release_notes.rst)

## Tools

The sign-off command `signoff` (`signoff help`); the synthesis, layout,
simulation and equivalence tools, whose versions and steps are in
[tools/README.rst](tools/README.rst); OpenROAD and KLayout for pictures and
the GDS merge; ImageMagick for `make doc-pictures`; Verilator; Yosys and ABC for the mutant proof; Python 3 with
pytest and docutils; make, rsync and patch; and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

## Test

CI runs one command on every landing ([.ci/run](.ci/run) installs make, rsync,
patch, docutils and pytest first):

    make ci

It runs the model tests, sign-off's function checks of both grades' levels,
the benches and their broken copies, the mutant proof and the flow through
global placement, side by side. Run it from the top of a checkout with the tools above
installed. It prints a PASS or FAIL line for each check and a total, and
keeps the logs in `build/ci/`.

## Use

    make help             short list of targets
    make model-test       reference model tests
    make bench-ghz        every testbench run on the RTL, at both grades' periods
    make signoff          both grades to GDS and sign-off of every level, release bars
                          (81 minutes on 15 cores in run release-1.6)
    make handoff          the 1 GHz grade's hand-off views in build/handoff_1ghz
    make handoff-900      the 900 MHz grade's hand-off views in build/handoff

Every target, by purpose, is in [doc/make_targets.rst](doc/make_targets.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (frozen at release 1.1) |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `svot_cluster` (frozen at release 1.1) |
| `eco/` | RTL and bench patches of releases 1.2, 1.4 and 1.6 (`rtl3.patch`, `tb4.patch`), release 1.5's bench correction (`tb3.patch`), release 1.2's ECO blocks and anchor nets |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, inputs of the own checks |
| `constraints/` | SDC by level and mode, the 1 GHz grade's in `*_1ghz/` |
| `flow/` | floorplan, power grid, scan, placement and later stages by level; `spares/`; the grades' settings (`*/grade_900.tcl`, `*/grade_1ghz.tcl`) and rules (`ghz*.mk`, `grade_900.mk`); `eco1/` and `eco2/` of releases 1.2 and 1.4 |
| `tools/` | tool commands, the synthesis script, versions |
| `scripts/` | own checks: floorplan rules, scan shift, X after reset, clock tree, flat timing, spare cells, release targets |
| `signoff/` | sign-off configurations (release 1.6's are `*_900.toml` and `*_1ghz.toml`) and locked limits; `tb/pending` holds no open row |
| `designs/` | design descriptions read by sign-off |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration](doc/integration.rst), ECOs [1](doc/eco1.rst) and [2](doc/eco2.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the table of runs and a record of each run that decided something |
