Release notes
=============

The cluster is released in two speed grades that take the same place on the chip:
900 MHz (releases 1.0 to 1.4 and 1.6) and 1 GHz (releases 1.5 and 1.6). The repository
holds no tags, so
each release is named by its commit. Every release was signed off by its release run,
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of its commit with an empty
build folder, and ended SIGNOFF PASS with the release bars at each level. A figure's run
is named as its record in ``runs/`` (run release-1.4 is ``runs/release-1.4.rst``), and
where a make target measured the figure inside that run, the target is given too. The
limits are the specification's unless a release sets its own targets.

``make signoff`` builds release 1.6's two grades from RTL and signs them off. The layouts
of releases 1.0 to 1.5 and their checks stay in the tree but are no longer part of it.
They run as they were at commit ``81f6be3``, where ``make signoff`` rebuilt releases 1.1 to
1.5 byte for byte and signed off the newest layout of each grade, and ``make
signoff-earlier`` ran the six configurations of releases 1.1 to 1.4.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Grade
     - Change
   * - 1.6
     - ``9d57d4c``
     - both
     - The APB reset's close and STATUS, the setup hold spacing, ``scan_en`` timed in
       shift; both grades laid out anew
   * - 1.5
     - ``f7c59b1``
     - 1 GHz
     - Both levels laid out anew from release 1.4's RTL at 1.000 ns
   * - 1.4
     - ``5b4950a``
     - 900 MHz
     - ``STATUS.access_error``, a metal-only ECO of the top with spare cells
   * - 1.3
     - ``975862d``
     - 900 MHz
     - Spare cell groups on both levels
   * - 1.2
     - ``3a84c5b``
     - 900 MHz
     - ``RAY_STARVED`` and ``INTERVAL_STALLS``, a functional ECO of the top
   * - 1.1
     - ``d846cb6``
     - 900 MHz
     - The top's flow timed on sign-off's extraction, hold repaired only where missed,
       chains stitched on the clock tree
   * - 1.0
     - ``10f6770``
     - 900 MHz
     - First release

Release 1.6, both grades repaired
---------------------------------

Release 1.6 is commit ``9d57d4c``. Its release run took 81 minutes on 15 cores and
gave SIGNOFF PASS with the release bars for ``svot_partition-900`` (29 checks),
``svot_cluster-900`` (30, its levels check on the partition's run),
``svot_partition_1ghz`` (29) and ``svot_cluster_1ghz`` (30). Both grades' own checks
passed and all targets of both grades were met. ``make handoff`` and ``make handoff-900``
then wrote 42 files each.

What changed
~~~~~~~~~~~~

Three faults of the RTL, present in both grades, are repaired by ``eco/rtl3.patch``, and
``eco/tb4.patch`` adds the bench's runs that fail before the repair and pass after it (run
release-1.6-layout-1 and the commit messages give the cases):

- A ``presetn`` pulse with no rising ``pclk`` edge in it closed the APB port one edge too
  late, so a transfer started right after it completed ahead of the slave's reset. The
  APB reset's synchronizer now takes its second stage on the falling edge of ``pclk``.
- ``STATUS`` read in the first access after an APB reset gave the synchronizers' reset
  values (0x10). The acknowledge and status synchronizers have no reset now, and the
  access reads the core's state (0x03).
- Interval backpressure between two setup holds broke the nine-cycle rule. The hold
  spacing now counts only cycles without backpressure.

``scan_en`` is timed in shift at the top of both grades, from the budget of each shift
clock; it had been held at 1 there, and at 0 in ``func``, so no mode timed its tree.

Both grades are laid out anew on one patched copy of the RTL. The 900 MHz grade now runs
the 1 GHz grade's stages (``flow/grade_900.mk``) with release 1.1's partition core and
release 1.4's pins, and takes two of that grade's measures: the ports' hold met at the
registers, and the hop fences' spine stretch at 75%. The 1 GHz top fills that stretch to
70%, after 2,122 violations were left in it by the detailed route. Spare group n2 of the
partition stands at (88, 97.5), and the top's groups may spread over 20 um (s06 and s10).
The layouts, targets and checks of releases 1.0 to 1.5 leave ``make signoff`` and CI and
stay in the tree; they were last part of them at commit ``81f6be3``.

.. figure:: images/cluster_routed.png

   The routed top of release 1.6's 900 MHz grade, with the outline, pins and partition
   places of release 1.4 (run release-1.6, ``make doc-pictures``).

.. figure:: images/cluster_ir_vdd.png

   Release 1.6's 900 MHz top: static drop on VDD at TT on the workload run under the power
   virus, each partition filled with the top's drop at its own point (run release-1.6,
   ``make ir-maps-ghz`` on the grade's build). The worst is 1.006% at ``u_partition_2``; with the partition's own 0.473% at FF the combined drop is 1.479%, within 2.4%.

.. figure:: images/cluster_ir_vss.png

   The same on VSS: 1.041% at ``u_partition_1``, 1.322% combined with the partition's 0.281%.

.. figure:: images/cluster_1ghz_ir_vdd.png

   Release 1.6's 1 GHz top on VDD: 1.123% at ``u_partition_2``, 1.625% combined with the partition's 0.502%.

.. figure:: images/cluster_1ghz_ir_vss.png

   The same on VSS: 1.164% at ``u_partition_1``, 1.637% combined with the partition's 0.474%.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of the release run unless the table names another run. Where a
cell gives two figures, the first is the 900 MHz grade's and the second the 1 GHz
grade's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured, 900 MHz / 1 GHz
     - Run
   * - Sign-off with the release bars
     - SIGNOFF PASS at both levels of both grades
     - SIGNOFF PASS of all four configurations, record included; ``tb/pending`` empty
     - release-1.6
   * - Setup at SS
     - met; closure margins 10 ps (partition) and 20 ps (top)
     - partition +32.8 / +27.4 ps; top +173.4 / +27.8 ps (``ivl_ready`` into the
       output stage);
       flat +30.2 / +21.5 ps (slab test inside each partition); shift +5,180.8 / +5,208.0 ps (partition), +570.7 / +481.9 ps
       (top)
     - release-1.6 (``make check-targets-ghz``, ``make checks-g900``)
   * - Hold at FF, both modes
     - met at each level and flat
     - partition +7.8 / +8.1 ps, top +6.7 / +7.3 ps, flat +7.0 / +7.4 ps
     - release-1.6
   * - ``scan_en`` in shift
     - timed to the scan flops of both clocks, setup and hold met
     - setup +4,547.1 / +4,617.3 ps to ``clk`` registers, +4,360.2 / +4,317.2 ps to
       ``pclk`` registers; hold +12.9 / +25.1 ps and +120.0 / +94.4 ps
     - release-1.6-layout-1 (a timer session on each top's sign-off layout)
   * - Clock insertion / skew
     - 595 ps / 100 ps over the cluster, 80 ps within a partition, 20 ps at the
       partition pins
     - 529.0 / 48.3 ps, 21.1 ps in a partition, 6.6 ps at its pins; 538.6 / 71.9 ps, 25.6 ps, 6.4 ps (SS)
     - release-1.6 (``make check-clock-tree-ghz``)
   * - Static IR drop per rail
     - 0.8% partition (FF), 1.6% top (TT), 2.4% combined at the virus power
     - partition 0.473% / 0.281% and 0.502% / 0.474% (VDD / VSS); top 1.006% / 1.041%
       and 1.123% / 1.164%; combined 1.479% VDD at ``u_partition_2`` and 1.322% VSS; 1.625% VDD and 1.637% VSS at ``u_partition_1``
     - release-1.6 (``make ir-maps-ghz``)
   * - Power at the workload
     - recorded
     - a partition 22.90 / 25.58 mW (FF), all 189.22 / 211.46 mW (TT)
     - release-1.6
   * - SLVT share
     - at most 32% at each level and over the cluster
     - partition 7.7%, top 6.4%, cluster 7.5% / partition 7.9%, top 6.2%, cluster 7.7%
     - release-1.6 (``make check-slvt-ghz``)
   * - Floorplan and abstracts
     - release 1.4's outline and pins, both grades' abstracts equal
     - floorplan checks pass; the top's abstract has release 1.4's pins, and each
       level's abstract equals the other grade's
     - release-1.6 (``make check-pins-ghz``, ``make check-targets-ghz``)
   * - Throughput
     - step rate 0.98, ray rate 0.95, ten rays 0.98
     - 0.999, 0.966, 0.9932 at both grades
     - release-1.6
   * - Scan
     - longest chain at most 5,850, chains 0 to 8 within 10% of their mean, shift
       passes; hold cells at the top at most 2,000
     - longest chain 5,332 / 5,330 flops, chains 0 to 8 within 0.3% of their mean, 128 / 141 lockup latches, shift passes at both levels; hold cells at the top 769 / 812
     - release-1.6 (``make check-scan-ghz``)
   * - Spare cells
     - 1% to 3% of cell area, 30 um reach, tie nets in one gcell
     - both levels of both grades pass the spare check (285 and 613 cells)
     - release-1.6 (``make check-spares-cells-ghz``)
   * - Function
     - equivalence, bench on the netlists, coverage and mutants at the locked bars, no
       control output unknown after reset
     - equivalence and the rtl check pass; all twelve bench runs pass on the RTL and on
       the synthesized and final netlists; lines 98.879% / 98.482%, branches 97.727% /
       97.619% (top / partition, both grades); mutants 29 of 30 and 17 of 20 at the top,
       29 of 30 and 20 of 20 in the partition; no unknown output after reset
     - release-1.6 (``make check-x-reset-ghz``)
   * - The repairs
     - each new case fails on release 1.5's RTL and passes on release 1.6's
     - the apb_reset run fails on release 1.5's RTL (``RAY_STARVED`` read 0x1a6d in the
       first cycle after a 0.05 ns pulse), and setup_hold_backpressure fails in
       partition 7 at cycle 2972; both pass at 1.0 and 1.111 ns on release 1.6's RTL, with
       every other run
     - release-1.6-layout-1 (``make bench-ghz``)

Open items
~~~~~~~~~~

- The APB reset bound of the interface specification (``apb_pready`` at the 23rd
  rising ``pclk`` edge after ``presetn`` rises, the 26th for a handshake write) was
  measured on the repaired RTL at 1.0 and 1.111 ns in a bench outside the repository;
  the project's bench checks that such an access waits and then completes, not the
  bound.
- A pulse that ends within the capture flop's setup and clear time before a rising
  ``pclk`` edge can still close the APB port one edge late; no clocked capture avoids
  that window.
- ``scan_en``'s paths to the other clock's registers are timed with the two shift
  clocks' edges aligned. The setup there has more than 4.3 ns to spare, which the
  tester's phase between the clocks must stay within.
- A fourth mutant survives at the top: the new backpressure term of the step scheduler
  with its ready count stuck at 0 brings back the unrepaired spacing. Sign-off runs the
  RTL without assertions and its bench can't reach inside the design, so its runs can't
  see the nine-cycle rule broken; the partitions' step-gap monitor of the project's own
  bench fails it (``make bench-ghz-broken``, ``tests/cases/broken``).
- The 1 GHz top reached its setup margin only when repaired to it (+27.8 ps against
  +20 ps), and both tops' spines are full at column 1's hop, where the 1 GHz top needed
  the stretch at 70% and the spare groups s06 and s10 spread over up to 30 um.
- The mutant proof reads release 1.6's ray setup with its new input free; release 1.5's
  equivalence target for the same mutant (``make mutant-equiv-setup``) reads the frozen
  RTL and the changed wrapper, and is not run.

Release 1.5, the 1 GHz grade
----------------------------

Release 1.5 is commit ``f7c59b1``. Its release run took 91 minutes on 15 cores and gave
SIGNOFF PASS with the release bars for ``svot_partition_1ghz`` (29 checks) and
``svot_cluster_1ghz`` (30, its levels check on the partition's run), and again for the
900 MHz grade's newest layouts, ``svot_partition-spares`` and ``svot_cluster-eco2``. Both
grades' own checks passed, and all targets of both grades were met. ``make handoff`` and
``make handoff-900`` then wrote 42 files each. The first candidate, ``9ea5de9``, failed
the release bars on the locked bench's ``access_error`` run alone. Its layouts are byte
for byte those of ``f7c59b1``.

What changed
~~~~~~~~~~~~

The chip's faster bin takes the cluster at 1 GHz, so the grade is laid out anew from
release 1.4's RTL at ``clk`` 1.000 ns on the 900 MHz grade's outlines, pins, macro places
and grids, and either grade fits the same place on the chip (the plan, 1 GHz grade; run
ghz-layout-1). The stage scripts are the 900 MHz grade's, and each level reads a grade
file after its own settings. Five things changed in the flow on the way:

- The inputs' hold is met by a delay cell in front of each register pin that misses it,
  not by padding the port's net, because one padding delayed every path of the port.
- The top's stages repair setup to 21 ps, the plan's closure margin of 20 ps and the
  router's 1 ps. Repaired to the 900 MHz grade's 2 ps, a top ended at +2.4 ps.
- The hop fences' spine stretch is filled to 75% instead of 85%, after the first tops
  overflowed the spine at column 1's hop.
- The top's pins are drawn from a table written from release 1.4's abstract, since the
  placer's own assignment had moved 398 of 435 signal pins.
- The spare plan keeps a tie's row 0.1 um inside its gcell row, after a tie wire ran
  0.03 um into the next gcell.

The grade runs release 1.4's bench with its APB monitor corrected (``eco/tb3.patch``; run
ghz-bench-2, design review G5). The locked bench had failed its ``access_error`` run at
1.0 ns on its own model of the flag: its monitor sampled the bus at falling ``pclk`` edges
and missed a ``STATUS`` write whose setup phase started 0.08 ns before a rising edge (run
ghz-bench-1). The design is unchanged by the correction. The 900 MHz grade's RTL, bench,
patches, constraints and configurations are unchanged, and ``tb/pending`` holds no row.

The grade's routed top was the picture of the README until release 1.6, and its IR maps
were in this section (the top's worst drop 1.130% on VDD at ``u_partition_2``, 1.774%
combined with the partition's 0.644%; on VSS 1.171% at ``u_partition_1``, 1.842%
combined). Release 1.6's pictures replace them in ``doc/images``; the repository's
history holds release 1.5's.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are those of the release run unless the table names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off with the release bars
     - SIGNOFF PASS at both levels, the top on the grade's partition and its run
     - SIGNOFF PASS of ``svot_partition_1ghz`` (29 checks) and ``svot_cluster_1ghz``
       (30, levels on the partition's run), record included; ``tb/pending`` empty
     - release-1.5
   * - Setup at SS, ``clk`` at 1.000 ns
     - met; closure margins 10 ps (partition) and 20 ps (top)
     - partition +29.3 ps (setup multiplier), top +21.8 ps (``ivl_ready`` into the
       output stage), flat +20.9 ps (slab test inside each partition); shift +5,202 /
       +284 ps
     - release-1.5 (``make check-targets-ghz``); the partition's shift figure from its
       sign-off report in run signoff-make-7 (``make release-figures``)
   * - Hold at FF, both modes
     - met at each level and flat
     - partition +8.3 ps, top +7.4 ps, flat +7.3 ps
     - release-1.5
   * - Clock insertion / skew
     - 595 ps / 100 ps over the cluster, 80 ps within a partition, 20 ps at the
       partition pins
     - 525.3 / 45.9 ps; 34.1 ps; 6.0 ps (SS)
     - release-1.5 (``make check-clock-tree-ghz``)
   * - Static IR drop per rail
     - 0.8% partition (FF), 1.6% top (TT), 2.4% combined at the virus power
     - 0.644% / 0.672%; 1.130% / 1.171%; 1.774% VDD at ``u_partition_2``, 1.842% VSS
       at ``u_partition_1``
     - release-1.5 (``make ir-maps-ghz``)
   * - Power at the workload
     - against the 900 MHz grade's
     - 25.74 mW a partition (FF, 22.78), 212.72 mW in all (TT, 188.26), 13% more;
       window 2,401 to 4,900 ns inside the 1.0 ns bench's
     - release-1.5 (``make check-power-window-ghz``)
   * - SLVT share
     - at most 32% at each level and over the cluster
     - partition 8.1%, top 6.9%, cluster 8.0%
     - release-1.5 (``make check-slvt-ghz``)
   * - Floorplan and abstracts
     - the 900 MHz grade's outline, utilization, channels, aspect, pin edges and
       layers; top LEF equal to release 1.4's in size, pins and pin places
     - floorplan checks pass; both LEFs equal to release 1.4's and 1.3's in size, 437
       and 288 pins and their places
     - release-1.5 (``make check-floorplan-ghz``, ``make check-targets-ghz``); pin
       counts and sizes of the four abstracts in run signoff-make-7 (``make
       release-figures``)
   * - Throughput at 1.0 ns
     - step rate 0.98, ray rate 0.95, ten rays 0.98
     - 0.999, 0.966, 0.9932
     - release-1.5
   * - Lowest partition, ten rays
     - recorded
     - 0.9914 (partition 2, probe inside the RTL)
     - ghz-bench-1 (``make bench-rates-ghz``)
   * - Scan
     - longest chain at most 5,850, chains 0 to 8 within 10% of their mean, shift
       passes; hold cells at the top at most 2,000
     - 5,331 flops, 0.19% from the mean, 130 lockup latches, shift passes at both
       levels; 883 hold cells at the top (664 of them at the inputs' registers), 1,696
       in the partition
     - release-1.5 (``make check-scan-ghz``)
   * - Spare cells
     - 1% to 3% of cell area, 30 um reach, tie nets in one gcell
     - both levels pass the spare check (285 and 613 cells)
     - release-1.5 (``make check-spares-cells-ghz``)
   * - Function
     - equivalence, bench on the netlists, coverage and mutants at the locked bars, no
       control output unknown after reset
     - equivalence and the rtl check pass; all eleven bench runs pass on the RTL and on
       the synthesized and final netlists; lines 98.876% / 98.482%, branches 98.058% /
       97.619%, mutants 29 of 30 and 18 of 20 / 29 of 30 and 20 of 20 (top /
       partition), the survivors of release 1.4; no unknown output after reset
     - release-1.5 (``make check-x-reset-ghz``)
   * - Bench correction
     - ``access_error`` passes wherever ``rst_n`` rises against ``pclk``; the bench
       still fails on broken designs; a monitor that misses a transfer fails
     - ``access_error`` passes at 0.95, 0.98, 1.0, 1.01, 1.111 and 1.2 ns, every run at
       1.0 and 1.111 ns; release 1.3's RTL and six broken copies fail at both; a
       falling-edge monitor fails at 1.0 ns on the missed ``STATUS`` write, a
       writes-only monitor on the end-of-run count
     - ghz-bench-2 (``make bench-ghz``, ``make bench-ghz-access-error``, ``make
       bench-ghz-broken``, ``make check-bad-monitor-ghz``)
   * - Repeat
     - each stage repeats exactly at its pinned threads; the GDS has no time stamps
     - 12 layout files of both levels (databases, DEFs, netlists, GDS) byte for byte,
       parasitics but for the date line
     - signoff-make-7 (``make ghz-repeat`` on that run's build); ghz-layout-1 before

Open items
~~~~~~~~~~

- The fault of design review G5 is latent in release 1.4's bench. Its APB monitor
  samples at falling ``pclk`` edges and misses a setup phase that starts and ends in one
  low half of ``pclk``. At 1.111 ns no transfer of the bench starts there, so every run
  passes. A copy of the corrected bench with the falling-edge copy put back passed
  ``access_error`` at 1.111 ns in a scratch run and fails it at 1.0 ns (``make
  check-bad-monitor-ghz``). The corrected bench passes every run on release 1.4's sources
  at 1.111 ns (``make bench-ghz``). Release 1.4's configurations, bench and figures stay
  as released (run ghz-bench-2).
- In sign-off's bench check (Verilator 5.046) the slave takes the master's changes at a
  ``pclk`` edge at that same edge, one cycle earlier than in the project's simulator.
  Both pass every run, since the slave does not read ``penable``. The corrected monitor
  reads a copy of the bus taken while ``pclk`` is low, which is the same in both, and the
  bench's master still drives the bus at the edges on which the slave samples it.
- The grade meets its inputs' hold with delay cells in front of the register pins that
  miss it (664 at the top), more cells than one padding a port, so that port paths such
  as ``nld_valid`` into ``u_node_load.ready_q`` keep their setup. The output stage's
  entries clock 56 ps before the port registers' mean at SS and 40 ps after it at FF, so
  their ``ivl_ready`` paths need both, and they set the top's worst setup (+21.8 ps).
- The top reached its margin only when repaired to it (21 ps). Two tops that differed by
  1 nm of pin width ended at +62.0 and +2.4 ps when repaired to the 900 MHz grade's 2 ps
  (run ghz-layout-1).
- The spine at column 1's hop stays near its capacity. The grade's first tops
  overflowed there by 6 and 9 tracks, and the hop fences' spine stretch is filled to 75%
  for the grade (85% at 900 MHz).
- On release 1.4 the flat timing and sign-off read the partition's slab path 13.5 ps
  apart beyond the extraction's 8.2 ps, because the two timers give some complex AO and
  OA cells different delays at the same slew and load (OA332x1 C1 to Y 38.8 against
  45.2 ps). Traced after the release (run timer-cells-1; the plan, Critical paths at
  1 GHz): the router's timer times a cell's inputs on one net as switching together and
  adds delay, where sign-off reads the Liberty's slowest arc alone. The flat timing is
  the pessimistic side against the Liberty, and no margin changes at either grade.
- The plan gives the bank's setup as 55 ps with the derate, where the timer applies the
  check unscaled (50 ps), and allows 40 um of spine wire at the partition boundary, where
  the farthest register of release 1.4 sits 88 um from its pin (the boundary keeps
  +400 ps).
- The grade's spare plan keeps a tie's row 0.1 um inside its gcell row. The 900 MHz
  grade's spares keep their plan, which a tie wire never crossed.
- Three mutants of sign-off's default draw survive, as in every release before (below).

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's default draw leaves the same three mutants alive at both grades, and its
mutant figures stand as measured: the survivors are explained, not removed. The recipes
that plant them are in ``tests/cases/surviving_mutants.txt``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Survives in
     - Why it survives, and what covers it
   * - Bit 26 of the counter read mux stuck at 0
     - top, draw over all modules
     - A count must reach 2^26 events before the bit rises. Not proved.
   * - ``result_valid`` of ray setup stuck at 1 (``result_valid_stuck_1``)
     - top, control draw (``u_partition_7``)
     - It shows only when ``scan_mode`` toggles in functional use or a ray queue
       overruns, which the credits prevent. Proved equal to ray setup's RTL from reset
       behind the ray queue's credit limit, by model checking (``make mutant-proofs``,
       run mutant-proof-1), within the limits below.
   * - ``reset_store_n`` stuck at 1 (``reset_store_n_stuck_1``)
     - partition, draw over all modules; top, control draw
     - Proved equal to the RTL from reset on the ray-state store, with reads only of
       slots entered since the reset (``make mutant-equiv``), and argued for the
       partition.

The equivalence checker ends with no answer on ``result_valid_stuck_1`` (``make
mutant-equiv-setup``), so it is proved by model checking instead, with Yosys and ABC, on a
miter of ray setup and its mutant, both behind the ray queue's credit limit. That proof
came after release 1.5 and is not part of its commit. Its limits:

- Both copies start from one common all-zero state, not from the reset sequence, and
  ``rst_n`` is free in every cycle after it.
- ``scan_mode`` is held low.
- The clock gates are modelled as enables of their registers.
- The credit limit is a model of the partition's sender in the unit's wrapper, and is not
  proved at the top.
- The step at the partition level is argued from ``step_control`` and not proved: the
  setup body is used only with ``setup_load``, and the miter compares it only then.

The survivors of seeds 1 to 4 are listed with their reasons in run sampled-checks-1.
None of them is proved.

Release 1.4
-----------

Release 1.4 is commit ``5b4950a``. Its release run took 45 minutes on 15 cores and gave
SIGNOFF PASS with the release bars for ``svot_partition-spares`` (30 checks, release
1.3's partition) and ``svot_cluster-eco2`` (31). Every own check passed, all 31 of the
release's targets were met, and ``make handoff`` wrote 42 files. Release 1.5's release
run rebuilt these layouts byte for byte and passed both configurations again with the
release bars.

What changed
~~~~~~~~~~~~

Release 1.4 adds ``STATUS`` bit 5, ``access_error``, a sticky flag of refused APB
accesses for masters that have no ``PSLVERR`` input (interface specification, Registers,
Access error flag). It is a metal-only ECO of release 1.3's routed top made with ten of
its spare cells (the ECO 2 note; runs eco-2-1 and eco-2-2). Every cell of release 1.3,
fill and decap included, keeps its master, place and orientation, so only the metal and
via masks change. The partition is release 1.3's. The frozen RTL and bench get
``eco/rtl2.patch`` and ``eco/tb2.patch`` after release 1.2's patches.

The pictures of release 1.4's routed top and of its IR maps stood here until release 1.6,
whose pictures replace them in ``doc/images`` (the repository's history holds release
1.4's). The top's worst drop was 1.001% on VDD at ``u_partition_2``, 1.546% combined with
release 1.3's partition's 0.546%, and 1.036% on VSS at ``u_partition_1``, 1.451% combined
(runs release-1.4 and signoff-make-7).

Targets and results
~~~~~~~~~~~~~~~~~~~

The table holds release 1.4's own targets and the specification's targets at 900 MHz.
The figures are those of the release run unless the table names another run. The
release's own target check is ``make check-targets-eco2``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Spares used
     - within the west margin's groups
     - 10 of the top's 613: nine in wm3, one in wm4 (2 NAND2xp5, 2 NOR2xp33, 2 AO21x1,
       an OA21x2, an AO22x1, an INVx1 and a DFFHQNx1); 9 ties cut
     - release-1.4 (``make check-spares-cells-eco2``)
   * - Frozen items
     - base layers, ports, pins, pin order, outline and clock tree kept with no except;
       no cell added, removed, resized or moved
     - every item held; 0 / 0 / 0 / 0; 31 nets rerouted (20 edited, 9 ties cut, 2 moved
       by the router)
     - release-1.4 (frozen, ``make check-targets-eco2``)
   * - Function of the change
     - equivalence with the patched RTL's synthesis and comparison with the patched
       RTL; the bench fails on release 1.3's function and on broken copies
     - both pass; the bench passes on the patched RTL and the final netlist, and fails
       on release 1.3's RTL and on 6 broken copies; the set/clear priority mutant is
       proved equivalent
     - release-1.4 (``make bench-eco2-broken``, ``make mutant-equiv-eco2``)
   * - Timing against release 1.3
     - ``clk`` paths at most 2 ps worse; new and tapped ``pclk`` and shift paths met,
       tapped hold at most 2 ps worse
     - setup +37.8 ps, hold +7.3 ps in both modes, flat +20.0 / +7.3 ps, as release
       1.3; new paths: hold +25.9 ps at FF, setup +4,594 ps at SS; no tapped hold path
       lost slack
     - release-1.4 (``make check-targets-eco2``)
   * - Stage
     - at most 30 minutes on 8 threads and repeatable; no new overflow edge; router
       DRC 0
     - 20 s in the working build and 21 s in the release run, with the same database,
       DEF, netlist and GDS; a second run gave the same again; no new edge; 0
     - eco-2-2, release-1.4 (``make eco2-repeat``)
   * - Views
     - LEF equal to release 1.3's; Liberty with the same pins and arcs
     - equal; 435 pins and 816 arcs at every corner; 51 of 2,172 tables moved by over
       0.5 ps at SS, all on APB arcs but four ``ray_data`` arcs (1.0 ps at most)
     - release-1.4
   * - Scan
     - chain 9 one flop longer, every other chain as release 1.3's
     - 351 flops in chain 9 with the flag register through its scan mux; the others
       equal; shift passes
     - release-1.4 (``make check-scan-eco2``)
   * - Earlier releases rebuilt
     - byte for byte
     - partition and top of release 1.1 and release 1.2's top: DEF and database equal
       to their manifests; release 1.3's partition and top: DEF, database and GDS equal
       to its manifest
     - release-1.4 (``make check-rebuilt-eco2``)
   * - Core clock, setup at SS with 5% OCV and 33 ps uncertainty
     - 900 MHz
     - partition +28.6 ps, top +37.8 ps (release 1.3 +37.8, release 1.2 +38.0), flat
       +20.0 ps
     - release-1.4 (``make check-flat-timing-eco2``)
   * - Hold at FF with 8 ps uncertainty, every mode
     - met; top at least +3.9 ps, flat at least +4.6 ps (release 1.1's targets)
     - partition +8.0 ps, top +7.3 ps in both modes, flat +7.3 ps
     - release-1.4
   * - Hold cells at the top
     - at most 2,000 (release 1.1)
     - 675 (667 in release 1.1, 8 added by release 1.2's ECO)
     - release-1.4
   * - APB and scan shift clocks
     - 100 MHz, asynchronous to ``clk``
     - timed in ``func`` and ``shift``, met
     - release-1.4
   * - Input delay: rays / node load / APB
     - 390 ps / 500 ps / 4.5 ns
     - met (port budgets in the SDC)
     - release-1.4
   * - Output delay: intervals
     - 555 ps
     - met
     - release-1.4
   * - Full scan and clock gating
     - full scan, clock gates
     - 10 chains, 48,238 flops and 97 lockup latches, shift passes; chain 9 takes the
       flag register (351 flops), the others equal to release 1.3's lists; 383 spare
       flops unused and outside them
     - release-1.4 (``make check-scan-eco2``)
   * - Longest scan chain
     - at most 5,850 flops; chains 0 to 8 within 10% of their mean
     - 5,431 flops (chain 8), 5,431 shift cycles a pattern; 2.1% from the mean
     - release-1.4 (``make check-scan-eco2``)
   * - Clock insertion / skew over the cluster
     - 595 ps / 100 ps; each release within 2 ps of the one before
     - 537.1 ps / 58.7 ps (SS), as release 1.3
     - release-1.4 (``make check-clock-tree-eco2``)
   * - Skew within a partition / at the partition pins
     - 80 ps / 20 ps
     - 34.8 ps / 5.6 ps (SS), as release 1.2; the partition alone 200.4 ps insertion
       and 34.9 ps skew, as release 1.1
     - release-1.4 (``make check-clock-tree-eco2``)
   * - Designed clock nets' wire
     - within 1% of the release before
     - unchanged (0.0%) on release 1.3
     - release-1.4 (``make check-clock-tree-eco2``)
   * - Top outline
     - about 2:1, at most 142,260 um²
     - 542.052 x 262.440 um, 2.07:1, 142,256 um²
     - release-1.4
   * - Partition outline
     - near square at 54%, at most 14,580 um²
     - 120.528 x 120.960 um, 53.7% planned, 55.5% after layout, 55.8% with the spares
     - release-1.4; utilization: rtl-freeze (planned), partition-signoff-3 (after
       layout) and signoff-make-7 (sign-off's utilization of release 1.3's partition,
       ``make release-figures``)
   * - Channels and spine
     - at most 12 um
     - 11.88 um
     - release-1.4
   * - Pin edges and routing layers
     - west in, east out; M1-M6, top M7, M8/M9 power
     - met (floorplan checks, sign-off routing)
     - release-1.4
   * - SLVT share
     - at most 32%
     - 7.0% (partition), 6.9% (cluster)
     - release-1.4 (``make check-slvt-eco2``)
   * - Static IR drop per rail, partition (FF, 0.77 V)
     - 0.8%
     - 0.546% VDD, 0.415% VSS
     - release-1.4
   * - Static IR drop per rail, top (TT, 0.7 V)
     - 1.6%
     - 1.001% VDD, 1.036% VSS
     - release-1.4
   * - Both levels combined, at the virus power
     - 2.4% (3% at 1.25 times)
     - 1.546% VDD at ``u_partition_2``, 1.451% VSS
     - release-1.4 (``make ir-maps-eco2``)
   * - Power over the workload's steady window
     - estimate
     - 22.78 mW a partition (FF), 188.26 mW in all (TT), as release 1.3; release 1.4
       adds no cell
     - release-1.4
   * - Step rate, every slot full
     - at least 0.98 per partition
     - 0.999
     - release-1.4 (bench)
   * - Step rate, ten rays in flight a partition
     - at least 0.98 per partition
     - 0.9932 mean, 0.9914 lowest (partition 2, ``make bench-rates``, release 1.1's
       RTL)
     - release-1.4 (bench)
   * - Ray rate, 256 rays into an empty cluster
     - at least 0.95
     - 0.966
     - release-1.4 (bench)
   * - Next step of a ray
     - at most 9 cycles
     - assertion live in every bench run
     - release-1.4 (bench)
   * - SRAM macros
     - 96
     - 96 (12 per partition)
     - release-1.4
   * - Partition cells
     - about 26,000 estimated
     - 16,317 (synthesis), 19,903 placed, 20,473 with the spares
     - release-1.4
   * - Top cells of its own
     - about 15,000 estimated
     - 17,795 (synthesis of release 1.2's patched RTL), 26,489 placed, 27,715 with
       the spares
     - eco-1-2 (synthesis), release-1.4
   * - Cells in all
     - about 223,000 estimated
     - 191,499 placed with the spares (185,713 without)
     - release-1.4 (``make check-slvt-eco2``)
   * - No control output unknown after reset
     - none
     - none, on the patched RTL and the partition's netlist
     - release-1.4 (``make check-x-reset-eco2``)
   * - Mutants caught, all / control
     - 85% / 70%
     - 96.7% / 100% (partition), 96.7% / 90% (top: 29 of 30 and 18 of 20)
     - release-1.4
   * - Line / branch coverage
     - 90%
     - 98.5% / 97.6% (partition); 98.9% / 98.0% (top, release 1.2's patched RTL and
       bench)
     - release-1.0 (partition), eco-1-2 (top)

Open items
~~~~~~~~~~

- With wm3 and wm4 left out, 1,026 of the top's 26,489 cells lie more than 30 um from a
  complete group of unused spares (worst 40.3 um, at the west edge). wm3 and wm4 keep 16
  unused cells between them, including a ``pclk`` flop. The figure is not held to the
  bound.
- The spare check reads pins against the connection list from one DEF, so an existing
  cell moved onto another existing net outside the list is left to sign-off's
  equivalence and frozen checks. The scan shift check does not compare the spare flop's
  clock leaf with its neighbours'. The stage and the plan put them on one leaf.
- The proof of the set/clear priority mutant pairs no registers one to one (the strict
  pairing ends with no answer on the register file, with or without the mutant). It
  rests on free registers from a common state.
- The bench can't tell a clear at the end of the setup phase from one at the completion,
  since a ``STATUS`` write has no wait state. It does not drive ``presetn`` low during a
  refused transfer, nor both resets at once, which the specification leaves open.
- The router moved two existing nets in the west margin. The stage rewires each tapped
  net whole, so ten existing nets were rerouted, and their hold paths kept or gained
  slack.
- The stage lifted dont_touch from the 2 objects it rewired and set it again (release
  1.2's ECO rounds left it on most of the top's instances).
- ``make signoff-earlier`` was not run again, since every earlier layout came out byte for
  byte. Its configurations passed on these layouts in release 1.3's release run.
- Release 1.4's bench carries the monitor fault of design review G5, latent at 1.111 ns
  and found with release 1.5 (Release 1.5, Open items).

Release 1.3
-----------

Release 1.3 is commit ``975862d``. Its release run took 50 minutes on 15 cores and gave
SIGNOFF PASS with the release bars for ``svot_partition-spares`` (30 checks) and
``svot_cluster-spares`` (31). ``make signoff-earlier`` on the same build passed
``svot_partition``, ``svot_cluster`` and ``svot_cluster-eco1`` with their own checks
and targets, and ``make handoff`` wrote 42 files.

What changed
~~~~~~~~~~~~

Release 1.3 adds groups of unused cells to the routed layouts of both levels, so that a
fix found after the base layers are fixed can be made in metal alone (the plan, Spare
cells; run spares-1-2). The groups go onto the partition of release 1.1 and the top of
release 1.2 as released, and the function, netlist, placement, clock tree and scan chains
stay as they were. A metal-only trial on one group at each level showed them usable (run
spares-1-3). The RTL, the bench and ``eco/`` are release 1.2's. The groups' places are
drawn in the plan (Spare cells).

Targets and results
~~~~~~~~~~~~~~~~~~~

The release's own target check is ``make check-targets-spares``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup and hold against release 1.2
     - at most 2 ps worse at each level and flat
     - setup -0.2 ps at the top (+37.8 against +38.0 ps), 0.0 elsewhere; hold unchanged
     - release-1.3 (``make check-targets-spares``)
   * - Spare area and spread
     - 1% to 3% of placed cell area; every cell within 30 um of a complete group, every
       register within 30 um of a spare flop of its clock
     - partition 42.94 um² (1.28%), worst 24.1 um, registers 20.3 um; top 91.99 um²
       (1.83%), worst 25.5 um, registers 20.3 um (``clk``) and 15.5 um (``pclk``)
     - spares-1-2, release-1.3 (``make check-spares-cells``)
   * - Frozen items
     - cells added equal to the spares and ties; ports, pins, pin order, outline,
       placement, clock tree, logic and netlist kept
     - 570 and 1,226 added, none moved, removed or resized; every keep item held
     - release-1.3 (frozen, ``make check-targets-spares``)
   * - Tie nets
     - each inside one global-route gcell
     - 285 and 613, none across a gcell edge
     - release-1.3
   * - Stage time
     - at most 30 minutes a level on 8 threads, repeatable
     - 5 s and 52 s in the working build, 4 s and 58 s in the release run; a second
       build gave the same DEF, database and GDS
     - spares-1-2, release-1.3
   * - Usable in metal
     - a metal-only trial passes the frozen check with base layers kept
     - passes at both levels (groups m2 and s06); a resized spare fails it
     - spares-1-3
   * - Earlier releases rebuilt
     - byte for byte
     - release 1.1's partition and top and release 1.2's top: DEF and database equal to
       their manifests
     - release-1.3 (``make check-rebuilt``)
   * - Clock insertion / skew over the cluster
     - within 2 ps of release 1.2
     - 537.1 / 58.7 ps (SS), against 536.5 / 58.1 ps
     - release-1.3
   * - Top cell area and own power at the workload
     - release 1.1's target: below release 1.0's
     - 4,836.6 um² and 6.056 mW with the spares
     - release-1.3 (area); signoff-make-7 (power, from a power-only sign-off run of
       release 1.3's top, ``make release-figures``)
   * - Power, partition (FF) / in all (TT)
     - estimate
     - 22.775 / 188.258 mW; the spares add 0.05 mW a partition and 0.05 mW at the top,
       mostly their flops' clock pins
     - release-1.3
   * - IR drop, partition / top / combined
     - 0.8% / 1.6% / 2.4%
     - 0.546% / 1.001% / 1.546% on VDD; 0.415% / 1.036% / 1.451% on VSS
     - release-1.3
   * - Scan chains
     - spare flops outside the chains
     - the same lists as release 1.2, 384 spare flops outside them
     - release-1.3

Open items
~~~~~~~~~~

- No change had used a spare flop or joined one to a chain at this release, so that
  path of the plan was untried. Release 1.4 used one in chain 9.
- The trial's layouts were checked for frozen items and routing only. No timing,
  extraction or function ran on them (run spares-1-3).
- The request expected sign-off's constraint check to refuse a spare flop with a tied
  clock pin. In a scratch run with its D tied too, the constraint and clock checks passed
  (run spares-1-1). The spare flops hang on leaves all the same.
- The router moved 536 existing nets within 6.3 um of the groups at the top (14 in the
  partition). None is a designed clock net.
- The spare check measures a tie net's extent from its segments and vias, not the
  router's minimum-area patches, one of which reached 8 nm past a gcell line on two
  partition tie nets in an earlier build.

Release 1.2
-----------

Release 1.2 is commit ``3a84c5b``. Its release run took 65 minutes on 15 cores and gave
SIGNOFF PASS with the release bars for ``svot_partition`` (28 checks), release 1.1's
top rebuilt (``svot_cluster``, 29) and ``svot_cluster-eco1`` (31). ``make handoff`` wrote
40 files, the top's from the ECO's layout.

What changed
~~~~~~~~~~~~

Release 1.2 adds two APB count registers, ``RAY_STARVED`` (0x02C) and
``INTERVAL_STALLS`` (0x030), which count the cycles in which a stream port waits for the
other side (interface specification, Stall counters). They go in as a functional ECO on
release 1.1's routed top (the ECO 1 note; runs eco-1-1 and eco-1-2). The partition, the
ports, the outline, the placed cells and the clock tree of release 1.1 stay as they are.
The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to copies
of the frozen sources.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release's own target check is ``make check-targets-eco1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells added
     - at most 1.5 times the patch's 839 synthesis cells (1,258)
     - 813: logic 668, clock 10, hold 8, lockup 0, repeaters 127; no start cell moved,
       removed or resized
     - release-1.2 (``make check-targets-eco1``)
   * - Setup against release 1.1
     - at most 20 ps worse
     - +38.0 against +38.8 ps
     - release-1.2 (``make check-targets-eco1``)
   * - Hold at FF, both modes, and flat
     - top at least +3.9 ps, flat at least +4.6 ps
     - +7.3 ps in both modes, flat +7.3 ps
     - release-1.2
   * - Stage time, routed database to GDS
     - at most 1 hour on 8 threads, repeatable
     - 103 s in the working build, 110 s in the release run; a second build and the
       release run gave the same DEF
     - eco-1-2, release-1.2
   * - Frozen items
     - ports, pins, pin order, outline, placement, clock tree
     - kept; the tree's 205 changes are the ECO's new clock cells and sinks
     - release-1.2 (frozen)
   * - Longest scan chain
     - at most 5,850 flops, chains 0 to 8 within 10% of their mean
     - 5,431 (chain 8); chain 9 350
     - release-1.2
   * - Clock skew / insertion, partition pins
     - 100 / 595 ps, 20 ps; designed clock nets' wire within 1%
     - 58.1 / 536.5 ps, 5.6 ps (SS); wire unchanged (0.0%)
     - release-1.2 (``make check-clock-tree-eco1``)
   * - Hold cells at the top
     - at most 2,000 (release 1.1)
     - 675 (667 in release 1.1, 8 added by the ECO)
     - release-1.2
   * - Top cell area and own power at the workload
     - release 1.1's target: below release 1.0's
     - 4,744.6 um² and 6.004 mW
     - release-1.2
   * - IR drop of the top (TT), combined with the partition
     - 1.6%, 2.4%
     - 0.998% / 1.034%; 1.544%
     - release-1.2
   * - Coverage and mutants of the patched RTL
     - 90%; 85% / 70%
     - lines 98.9%, branches 98.0%; 29 of 30 and 18 of 20
     - eco-1-2

Open items
~~~~~~~~~~

- The ECO's rounds left dont_touch on 35,195 of the top database's instances, which a
  later metal change must lift on the cells it rewires.
- The functional comparison, like release 1.1's, holds the partitions' scan inputs at 0.
- The stall counters' upper bits (15 to 31 of ``RAY_STARVED``, 14 to 31 of
  ``INTERVAL_STALLS``) are beyond every bench run. Wrap at 2^32 is stated in the
  specification and covered by equivalence in the netlist only.
- The ECO's slew repair added 110 buffers, most behind new drivers whose wires pass the
  partitions' edges, which the router holds to a tighter slew than the limits do.
- The bench reads the snapshot window from the ``apb_pready`` timing. In zero-delay
  simulation the copy always lands on the same ``clk`` edge, so the window's "either
  way" cycle is never taken the other way.
- Setup at the top is +38.0 ps at SS, against +38.8 ps in release 1.1 and +147.6 ps in
  release 1.0 (Release 1.1, Open items).

Release 1.1
-----------

Release 1.1 is commit ``d846cb6``. Its release run took 34 minutes on 15 cores and gave
SIGNOFF PASS with the release bars at both levels (29 and 30 checks). ``make handoff``
wrote 39 files. The figures were recorded in ``make signoff`` run 6 (run
signoff-make-6), whose layouts the release run rebuilt.

What changed
~~~~~~~~~~~~

Release 1.0's top padded hold near the margin at the tree and route stages (6,066 hold
cells), because the router's extraction made the clock trunk faster than sign-off's did.
The RTL, the bench and the partition's layout stay those of release 1.0, and the top's
flow changed in four ways (runs cluster-extraction-1 and cluster-clock-route-1):

- The route and ECO stages time on parasitics extracted as sign-off extracts them, with
  the SDC read again once those are in.
- The designed trunk, branch and column nets are routed alone in a step of their own and
  kept through every later route.
- The scan chains are stitched on the built tree, by clock leaf, balanced, with 97
  lockup latches where a hop would miss hold.
- Hold is repaired only where it misses its margin, on global routes and in an ECO round
  for each mode, with the kit's delay cells.

Targets and results
~~~~~~~~~~~~~~~~~~~

The release's own target check is ``make check-targets``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Hold cells at the top
     - at most 2,000
     - 667 (6,066 in release 1.0)
     - release-1.1
   * - Longest scan chain
     - at most 5,850 flops
     - 5,313 (7,860 in release 1.0)
     - release-1.1
   * - Hold at FF, both modes
     - at least +3.9 ps
     - +7.3 ps
     - release-1.1
   * - Flat hold
     - at least +4.6 ps
     - +7.2 ps
     - release-1.1
   * - Top cell area and own power at the workload
     - below release 1.0's (5,025.1 um², 6.099 mW)
     - 4,620.6 um² and 5.878 mW
     - release-1.1
   * - Setup at SS, worst mode, top / flat
     - met
     - +38.8 ps (+147.6 ps in release 1.0) / +20.0 ps
     - release-1.1
   * - Clock insertion / skew / partition pins, flat at SS
     - 595 / 100 / 20 ps
     - 536.2 / 58.0 / 5.6 ps; designed clock nets grew 0.3% at most after their own
       route
     - release-1.1
   * - IR drop of the top (TT), combined with the partition
     - 1.6%, 2.4%
     - 0.998% / 1.034%; 1.544%
     - release-1.1
   * - Router beside sign-off
     - repair margins cover the difference
     - the router reads setup at most 0.5 ps and hold at most 2.8 ps better over every
       endpoint
     - release-1.1 (``make cluster-correlation``)

Open items
~~~~~~~~~~

- Setup at the top fell from +147.6 ps (release 1.0) to +38.8 ps at SS. The input
  ports' hold is now read as sign-off reads it, and the hold cells that it needs sit on
  the worst setup path (``nld_valid`` into ``u_node_load.ready_q``).
- The spine at the partitions' scan pins of columns 1 and 2 is full on every horizontal
  layer. The designed clock nets are detached during each global route so that the
  router counts them (run cluster-clock-route-1), and a change there may still
  overflow.
- The router reads a few endpoints far worse than sign-off (setup up to 43.2 ps, hold up
  to 27.1 ps, on the safe side). Run timer-cells-2 read them again on the build of run
  signoff-make-7 with tied inputs timed one at a time: every endpoint then agrees within
  -0.4 to +0.6 ps (setup) and -0.2 to +2.8 ps (hold) but the 135 output ports (setup
  -43.2 to -6.4 ps, hold -27.1 to -3.8 ps) and 194 paths through scan lockup latches
  (-24.8 and -9.4 ps), which read the same either way. Their cause is not traced, and
  the item stays open.
- The functional comparison holds the partitions' scan inputs at 0
  (``signoff/svot_cluster.toml``), because the balanced chains feed three partitions'
  scan inputs from the top's flops.
- The scan shift check simulates without delays, so it shows the chains shift through
  the lockup latches but not the phase on which each opens. Sign-off's slack check times
  them.

Release 1.0
-----------

Release 1.0 is commit ``10f6770``, the first release: both levels from the frozen RTL.
Its release run took 44 minutes on 15 cores and gave SIGNOFF PASS with the release bars
for ``svot_partition`` (29 checks) and ``svot_cluster`` (30). The figures were recorded
in ``make signoff`` run 5 (run signoff-make-5), and ``make handoff`` wrote 39 files.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS, worst mode, partition / top
     - 0 at 1.111 ns
     - +28.6 / +147.6 ps
     - release-1.0
   * - Hold at FF, worst mode, partition / top
     - 0
     - +8.0 / +3.9 ps
     - release-1.0
   * - Flat timing across the hierarchy
     - 0
     - setup +20.0 ps (func SS), hold +4.6 ps (shift FF)
     - release-1.0
   * - Clock insertion / skew, flat at SS
     - 595 / 100 ps, 80 ps within a partition, 20 ps at its pins
     - 512.8 / 51.2 ps, 34.8 ps, 7.5 ps
     - release-1.0
   * - Die, partition / top
     - 14,580 / 142,260 um²
     - 120.528 x 120.960 um, 14,579 um² / 542.052 x 262.440 um, 142,256 um²
     - release-1.0
   * - Static IR drop, VDD / VSS
     - 0.8% (partition, FF) / 1.6% (top, TT)
     - 0.545% / 0.415%; 0.999% / 1.034%
     - release-1.0
   * - Both levels combined
     - 2.4%
     - 1.544% (VDD, ``u_partition_2``)
     - release-1.0
   * - Power, workload's steady window
     - estimate
     - 22.73 mW a partition (FF), 187.91 mW in all (TT)
     - release-1.0
   * - Step rate: workload / ten rays in flight
     - 0.98
     - 0.999 / 0.9932
     - release-1.0
   * - Ray rate, 256 rays into an empty cluster
     - 0.95
     - 0.966
     - release-1.0
   * - Line / branch coverage, partition / top
     - 90%
     - 98.5% / 97.6%; 98.8% / 98.0%
     - release-1.0
   * - Mutants caught, all / control, partition / top
     - 85% / 70%
     - 96.7% / 100%; 96.7% / 90%
     - release-1.0
   * - Cells, synthesis / placed, partition / top
     - about 26,000 / 15,000 estimated
     - 16,317 / 19,903; 16,956 / 30,824 (190,048 in all)
     - release-1.0
   * - SLVT share, partition / top
     - 32%
     - 7.1% / 6.9%
     - release-1.0
   * - Scan
     - every chain shifts
     - partition 8 chains, 4,987 flops; top 10 chains, 48,042 flops, 7,860 shift
       cycles a pattern
     - release-1.0

Open items
~~~~~~~~~~

- What sign-off leaves out, by its own notes: DRC on a draw of windows (36 of the
  partition's 169 and 297 of the top's 1,485; with seeds 1 to 4 on release 1.0's
  layouts as well, 83 of 169 and about 749 of 1,485, with no judged marker, run
  sampled-checks-1), LVS by tracing metal to the cells' pins (the kit has no LVS deck),
  one set of RC rules for every corner, and no glitch power.
- The SRAM power is the specification's estimate per macro, so power and IR drop are
  estimates too.
- The top's IR check counts each partition with its power at FF and the top at TT, the
  pessimistic pairing of the two corners.
- The bench sees only the cluster's step count, so sign-off's figure for ten rays in
  flight is the mean. The lowest partition's rate comes from a probe inside the RTL
  (``make bench-rates``), outside sign-off.
- The locked limits plan 52,000 partition and 30,000 top cells against the requirements'
  estimates of about 26,000 and 15,000, and the placed total is 190,048 cells (run
  release-1.0) against "about 223,000", from the RTL as specified. No unit was padded to reach the
  estimates.
- The own checks cover scan shift, X after reset, flat timing, skew and insertion, SLVT
  share and the floorplan rules. They do not run ATPG, so no fault coverage is claimed.
- The top's scan chains were unbalanced (run cluster-scan-1), and its hold margin at FF
  was +3.9 ps. Release 1.1 balanced the chains and raised the hold to +7.3 ps.
- Surviving mutants of the default draw: bit 26 of the counter read mux at the top,
  ``result_valid`` stuck at 1 and ``reset_store_n`` stuck at 1. Their status now is in
  Release 1.5, Surviving mutants.
