Release 1.3
===========

Release 1.3 is commit ``975862d``. From a clean clone of that commit with an empty build
folder and the lock copied beside it, ``make signoff SIGNOFF_FLAGS=--release`` ran in
50 minutes (2,981 s) on 15 cores, then ``make signoff-earlier SIGNOFF_FLAGS=--release``
in 55 minutes (3,310 s) and ``make handoff`` in 26 s. Releases 1.2 (``3a84c5b``), 1.1 (``d846cb6``)
and 1.0 (``10f6770``) stay as they were.

Release 1.3 adds spare cell groups to the routed layouts of both levels (the plan, Spare
cells; ``spares-1-2.rst``), and a metal-only trial showed them usable
(``spares-1-3.rst``). The RTL, the bench and ``eco/`` are release 1.2's; ``signoff lock``
passes on the 35 locked files.

Rebuilds
--------

The run built every level from its committed files in the order of the releases.
``make check-rebuilt`` found release 1.1's partition and top and release 1.2's top equal
to their hand-off manifests, DEF and database, byte for byte (GDS files are left out,
since release 1.1's partition GDS carries a time stamp). The spares stage then gave the
same DEF, database and GDS at both levels as the working build of ``spares-1-2.rst``
(partition DEF SHA-256 ``0d003e82...``, top ``3e415d7c...``), in 4 s and 58 s.

Verdicts
--------

- ``svot_partition-spares``: SIGNOFF PASS with the release bars, 30 checks passed,
  among them ``frozen`` with every keep item held (the except ``spare_*`` allowed 38
  changes of the clock tree and of the logic, the spare flops, and 570 of the netlist),
  ``equiv`` and ``rtl`` with the spare flops in the netlist, and ``record``
  (``excerpts/release-1.3-svot_partition-spares.txt``).
- ``svot_cluster-spares``: SIGNOFF PASS with the release bars, 31 checks passed, its
  levels check reading the partition's run above; the except allowed 80 changes of the
  clock tree and of the logic and 1,226 of the netlist
  (``excerpts/release-1.3-svot_cluster-spares.txt``).
- Own checks of release 1.3: the earlier layouts rebuilt, the spare cells at both
  levels, scan shift with the released chain lists, X after reset, SLVT share, clock
  tree, flat timing, the IR maps and both levels' targets PASS, and every bad input
  failed for its stated reason (``excerpts/release-1.3-own-checks.txt``).
- The earlier configurations on the same build, with the release bars: ``svot_partition``
  SIGNOFF PASS (29 checks), ``svot_cluster`` (release 1.1's top) SIGNOFF PASS (30) and
  ``svot_cluster-eco1`` (release 1.2's top) SIGNOFF PASS (31, record 24 of 24), with
  release 1.1's and release 1.2's own checks and targets passing
  (``excerpts/release-1.3-svot_partition.txt``, ``-svot_cluster.txt``,
  ``-svot_cluster-eco1.txt``, ``-earlier-own-checks.txt``). Every run passed its lock
  check, since the lock was copied beside the clone before the run.
- Hand-off: 42 files with their SHA-256 sums from release 1.3's layouts, the two new
  ones against release 1.2's 40 being the levels' spare lists
  (``excerpts/release-1.3-handoff.txt``).

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, partition / top / in all
     - 19,903 / 26,489 / 185,713
     - 20,473 / 27,715 / 191,499
   * - Spare groups, partition / top
     - none
     - 19 / 41
   * - Spare cells and ties, partition / top
     - none
     - 285 and 285 / 613 and 613
   * - Spare area, share of placed cell area
     - none
     - 42.94 um² (1.28%) / 91.99 um² (1.83%)
   * - Spares by kind, partition / top
     - none
     - INVx1 38 / 82, INVx3 19 / 41, BUFx2 19 / 41, BUFx4 19 / 41, NAND2xp5 38 / 82,
       NOR2xp33 38 / 82, AO21x1 19 / 41, OA21x2 19 / 41, XOR2xp5 19 / 41, AO22x1 19 / 41,
       DFFHQNx1 38 / 80 (70 ``clk``, 10 ``pclk``)
   * - Frozen: cells added, partition / top
     - (release 1.2's ECO: 813 at the top)
     - 570 / 1,226, none moved, removed or resized
   * - Frozen: nets rerouted, partition / top
     - (914 at the top)
     - 334 / 1,229 (tie nets 285 / 613, leaves 35 / 80, the router's own 14 / 536)
   * - Setup at SS, func / shift, partition
     - +28.6 / +5,166.1 ps
     - +28.6 / +5,166.7 ps
   * - Setup at SS, func / shift, top
     - +38.0 / +345.2 ps
     - +37.8 / +345.5 ps
   * - Hold at FF, func / shift, partition / top
     - +8.0 / +8.0, +7.3 / +7.3 ps
     - +8.0 / +8.0, +7.3 / +7.3 ps
   * - Flat timing, worst setup / hold
     - +20.0 / +7.3 ps
     - +20.0 / +7.3 ps
   * - Partition alone, insertion / skew (SS)
     - 200.4 / 34.9 ps
     - 200.4 / 34.9 ps
   * - Cluster, insertion / skew / block skew / partition pins (SS)
     - 536.5 / 58.1 / 34.8 / 5.6 ps
     - 537.1 / 58.7 / 34.8 / 5.6 ps
   * - Designed clock nets' wire
     - 0.0% growth on release 1.1
     - 0.0% growth on release 1.2
   * - IR drop, partition (FF) VDD / VSS
     - 0.545% / 0.415%
     - 0.546% / 0.415%
   * - IR drop, top (TT) VDD / VSS
     - 0.998% / 1.034%
     - 1.001% / 1.036%
   * - IR drop combined, VDD / VSS
     - 1.544% / 1.449%
     - 1.546% / 1.451%
   * - Power, partition (FF) / in all (TT)
     - 22.726 / 187.813 mW
     - 22.775 / 188.258 mW
   * - Leakage, partition (FF) / top's own (TT)
     - 18.10 / 78.50 uW
     - 18.12 / 78.57 uW
   * - Clock power, partition / top's own
     - 2.601 / 2.174 mW
     - 2.616 / 2.188 mW
   * - Decap area taken by the spares, partition / top
     - 
     - 43.54 of 3,804.74 um² / 96.17 of 12,370.05 um²
   * - Stage time, routed database to extracted layout (8 threads)
     - 103 s (the ECO)
     - 4 s partition, 58 s top
   * - Scan chains
     - 10 chains, 48,237 flops, 97 lockup latches
     - the same lists, 384 spare flops outside them

The spare flops hang on 35 of the partition's leaves and 80 of the top's. The added load
moved the top's latest arrival by 0.6 ps and its skew by 0.6 ps; the partition's figures
did not move at the resolution that the check reports.

Left out
--------

- No change has used a spare flop or joined one to a chain, so that path of the plan is
  untried.
- The trial's layouts were checked for frozen items and routing only (``spares-1-3.rst``).
- The scratch run with a tied clock pin did not show the refusal that the request
  expected (``spares-1-1.rst``).
- The earlier open items stand: DRC on a draw of windows, LVS by metal tracing, one set
  of RC rules for every corner, the IR corner pairing, the partitions' scan inputs held
  at 0 in the functional comparison, and the cell counts against the estimates.
