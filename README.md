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

The routed top of release 1.5, the 1 GHz grade: the partitions in two rows,
the top logic in the spine and the channels, rays, node load and APB on the
west edge, intervals on the east edge. The 900 MHz grade's top has the same
outline, pins and partition places.

## Status

Both grades are signed off. Each release gave SIGNOFF PASS with the release
bars at every level in its release run, `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of its commit (the repository holds no tag):

- Release 1.5, commit `f7c59b1`: the 1 GHz grade of both levels, laid out
  anew from release 1.4's RTL. Its run also passed the 900 MHz grade's newest
  layouts again.
- Release 1.4, commit `5b4950a`: the 900 MHz grade's newest layouts, release
  1.3's partition and a metal-only ECO of the top (`STATUS.access_error`).
- Releases 1.3 (`975862d`), 1.2 (`3a84c5b`), 1.1 (`d846cb6`) and 1.0
  (`10f6770`): earlier 900 MHz layouts, which `make signoff` rebuilds byte for
  byte.

`make signoff SIGNOFF_FLAGS=--release` last passed on commit `34070d1`, from
a clean clone with an empty build folder, in 9,897 s on 15 cores with other
jobs beside it ([runs/signoff-make-7.rst](runs/signoff-make-7.rst)): releases
1.1 to 1.4 came out byte for byte, all four configurations gave SIGNOFF PASS
with the release bars and the figures of release 1.5's run, every own check
and `make mutant-proofs` passed, and both hand-offs equal release 1.5's but the
top SPEF's date line. Release 1.5's layouts were written to a manifest from that
build (`flow/released_layouts_1_5.sha256`), which `make signoff` checks from commit
`1403aee` on; no run of `make signoff` has yet included that check.

The 900 MHz figures below come from the release run of `5b4950a`
([runs/release-1.4.rst](runs/release-1.4.rst)), the 1 GHz figures from that
of `f7c59b1` ([runs/release-1.5.rst](runs/release-1.5.rst)). What each release
changed, its own targets and every figure with its run are in the
[release notes](doc/release_notes.rst).

## Targets and results

A run is named by its record in `runs/` (run release-1.4 is
[runs/release-1.4.rst](runs/release-1.4.rst)).

| Specification's target | 900 MHz (release 1.4) | 1 GHz (release 1.5) | Run |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS, 30 and 31 checks | SIGNOFF PASS, 29 and 30 checks | release-1.4, release-1.5 |
| Setup at SS, 5% OCV, 33 ps uncertainty: partition / top / flat | +28.6 / +37.8 / +20.0 ps at 1.111 ns | +29.3 / +21.8 / +20.9 ps at 1.000 ns | release-1.4, release-1.5 |
| Hold at FF, 8 ps uncertainty, both modes: partition / top / flat | +8.0 / +7.3 / +7.3 ps | +8.3 / +7.4 / +7.3 ps | release-1.4, release-1.5 |
| APB and scan shift 100 MHz, asynchronous | met in `func` and `shift` | met in `func` and `shift` | release-1.4, release-1.5 |
| Port delays: rays 390 ps, node load 500 ps, APB 4.5 ns, intervals 555 ps | met | met | release-1.4, release-1.5 |
| Clock insertion 595 ps / skew 100 ps, 80 ps in a partition | 537.1 / 58.7 / 34.8 ps | 525.3 / 45.9 / 34.1 ps | release-1.4, release-1.5 |
| Full scan and clock gating | 10 chains, longest 5,431 flops, shift passes | 10 chains, longest 5,331 flops, shift passes | release-1.4, release-1.5 |
| Top about 2:1, channels at most 12 um, partitions near square at 54% | 542.052 x 262.440 um (2.07:1), 11.88 um, 120.528 x 120.960 um at 53.7% | the same outlines | release-1.4, release-1.5 |
| Pins west in, east out; M1-M6, top M7, M8/M9 power | met | met | release-1.4, release-1.5 |
| SLVT at most 32%: partition / cluster | 7.0% / 6.9% | 8.1% / 8.0% | release-1.4, release-1.5 |
| Static IR drop 3% at 1.25 times the virus power (2.4% at it), worst rail | 1.546% VDD at `u_partition_2` | 1.842% VSS at `u_partition_1` | release-1.4, release-1.5 |
| Power at the workload, partition (FF) / all (TT), estimates | 22.78 / 188.26 mW | 25.74 / 212.72 mW | release-1.4, release-1.5 |
| Step rate, slots full / ten rays in flight, at least 0.98 | 0.999 / 0.9932 | 0.999 / 0.9932 | release-1.4, release-1.5 |
| Ray rate into an empty cluster, at least 0.95 | 0.966 | 0.966 | release-1.4, release-1.5 |
| Next step of a ray within 9 cycles | assertion live in every bench run | the same | release-1.4, release-1.5 |
| Cells placed: partition about 26,000, top about 15,000, about 223,000 in all (estimates) | 20,473 / 27,715 / 191,499 | 20,782 / 27,870 / 194,126 | release-1.4, release-1.5 |
| SRAM macros: 96 | 96 | 96 | release-1.4, release-1.5 |
| Sign-off's bar, lines / branches 90%: partition; top | 98.5 / 97.6%; 98.9 / 98.0% | 98.482 / 97.619%; 98.876 / 98.058% | release-1.0, eco-1-2; release-1.5 |
| Sign-off's bar, mutants 85% all / 70% control: partition; top | 29 of 30 / 20 of 20; 29 of 30 / 18 of 20 | the same | release-1.4, release-1.5 |

## Open items

- Surviving mutants: `result_valid` stuck at 1 (ray setup) is proved equal
  to the RTL from reset behind the ray queue's credit limit by model checking
  (`make mutant-proofs`, [runs/mutant-proof-1.rst](runs/mutant-proof-1.rst)),
  from a common zero state with `scan_mode` low and gates as enables; the
  partition-level step is argued. `reset_store_n` stuck at 1 is proved on the
  store unit only, and bit 26 of the counter read mux is not proved.
  Sign-off's figures stand. [Release 1.5, Surviving mutants](doc/release_notes.rst)
- AO/OA cell delays, traced: the router's timer adds delay where one net
  drives several inputs of a cell (OA332x1 C1, 45.2 against 38.8 ps), and
  sign-off reads the Liberty's slowest arc alone. The flat timing is the
  pessimistic side, no margin changes; neither figure is simulated.
  [Plan, Critical paths at 1 GHz](doc/plan.rst);
  [runs/timer-cells-1.rst](runs/timer-cells-1.rst)
- Router against sign-off on release 1.1's top: with tied inputs timed one
  at a time the two agree within 0.6 ps (setup) and 2.8 ps (hold) but at the
  135 output ports (up to 43.2 and 27.1 ps worse in the router) and 194 scan
  lockup latch paths (24.8 and 9.4 ps), whose cause is not traced; the router
  is the pessimistic side there. [runs/timer-cells-2.rst](runs/timer-cells-2.rst)
- Release 1.4's bench carries the APB monitor fault of design review G5,
  latent at 1.111 ns. The 900 MHz figures stand as released.
  [Release 1.5, Open items](doc/release_notes.rst); `runs/ghz-bench-2.rst`
- The 1 GHz top reached its setup margin only when repaired to it. Its
  `ivl_ready` paths and the inputs' hold cells set its worst paths.
  [Release 1.5, Open items](doc/release_notes.rst); `runs/ghz-layout-1.rst`
- The spine is near capacity at column 1's hop (1 GHz) and full at the scan
  pins of columns 1 and 2. [Plan, 1 GHz grade](doc/plan.rst);
  [Release 1.1, Open items](doc/release_notes.rst)
- After release 1.4, 1,026 top cells lie beyond 30 um of a complete unused
  spare group. [Release 1.4, Open items](doc/release_notes.rst)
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
    make bench            every testbench run on the RTL
    make signoff          every level to GDS, sign-off of both grades' newest layouts
                          (91 minutes on 15 cores in run release-1.5, 165 with
                          other jobs beside it in run signoff-make-7)
    make signoff-earlier  after make signoff: sign-off of releases 1.1 to 1.4
    make handoff          the 1 GHz grade's hand-off views in build/handoff_1ghz
    make handoff-900      the 900 MHz grade's hand-off views in build/handoff

Every target, by purpose, is in [doc/make_targets.rst](doc/make_targets.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (frozen at release 1.1) |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `svot_cluster` (frozen at release 1.1) |
| `eco/` | RTL and bench patches of releases 1.2 and 1.4, release 1.2's ECO blocks and anchor nets, release 1.5's bench correction (`tb3.patch`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, inputs of the own checks |
| `constraints/` | SDC by level and mode, the 1 GHz grade's in `*_1ghz/` |
| `flow/` | floorplan, power grid, scan, placement and later stages by level; `eco1/`, `spares/` and `eco2/` for releases 1.2 to 1.4; the 1 GHz grade's `*/grade_1ghz.tcl` and `ghz*.mk` |
| `tools/` | tool commands, the synthesis script, versions |
| `scripts/` | own checks: floorplan rules, scan shift, X after reset, clock tree, flat timing, spare cells, release targets |
| `signoff/` | sign-off configurations and locked limits; `tb/pending` holds no open row |
| `designs/` | design descriptions read by sign-off |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration](doc/integration.rst), ECOs [1](doc/eco1.rst) and [2](doc/eco2.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the table of runs and a record of each run that decided something |
