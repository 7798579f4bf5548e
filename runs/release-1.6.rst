Release 1.6, release run
========================

Release 1.6 repairs three faults of the RTL in both grades (``eco/rtl3.patch``, with the
bench's runs in ``eco/tb4.patch``), times ``scan_en`` in shift at the top, and lays out
both grades anew (run release-1.6-layout-1). Its release commit is ``9d57d4c``. From a
clean clone of that commit with an empty build folder and the lock copied beside it,
``make signoff SIGNOFF_FLAGS=--release`` ran in 81 minutes (4,886 s) on 15 cores and
exited 0. ``make handoff`` then ran in 10 s and ``make handoff-900`` in 12 s, 42 files
each (``excerpts/release-1.6-handoff.txt``, ``excerpts/release-1.6-handoff-900.txt``), and
``make doc-pictures`` drew the pictures of ``doc/images`` that name this run.

Layouts
-------

The run built both grades from their committed files: the partition, its spares and
views, then the top on them, for each grade. The DEFs of both levels and both spare
stages, and the GDS of both final levels, equal those of the working build, whose
sign-off runs wrote ``runs/signoff.csv`` (compared by checksum), so the layouts repeat at
the pinned thread counts. The top's sign-off figures there were taken before spare group
s06 moved to x = 248 um, and this run's stay within the record check's 2%.

Verdicts
--------

Each run was made with the release bars; its log is in ``excerpts/``.

- ``svot_partition-900``: SIGNOFF PASS, 29 checks passed, ``record`` among them
  (``release-1.6-svot_partition-900.txt``).
- ``svot_cluster-900``: SIGNOFF PASS, 30 checks passed, among them ``levels`` on the
  partition's passing run, ``crossings``, ``drc``, ``lvs`` and ``record``
  (``release-1.6-svot_cluster-900.txt``).
- ``svot_partition_1ghz``: SIGNOFF PASS, 29 checks (``release-1.6-svot_partition_1ghz.txt``).
- ``svot_cluster_1ghz``: SIGNOFF PASS, 30 checks (``release-1.6-svot_cluster_1ghz.txt``).
- Own checks of both grades (``make checks-g900``, ``make checks-ghz``): every check
  passes and all 44 targets of each grade are met; every bad input, broken design and bad
  monitor failed for its stated reason (``release-1.6-own-checks.txt``, whose FAIL lines
  are those inputs). ``make mutant-proofs`` passed with its three bad inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - Setup at SS: partition / top / flat
     - +32.8 / +173.4 / +30.2 ps
     - +27.4 / +27.8 / +21.5 ps
   * - Setup in shift at SS: partition / top
     - +5,180.8 / +570.7 ps
     - +5,208.0 / +481.9 ps
   * - Hold at FF, both modes: partition / top / flat
     - +7.8 / +6.7 / +7.0 ps
     - +8.1 / +7.3 / +7.4 ps
   * - Clock insertion / skew / in a partition / at its pins (SS)
     - 529.0 / 48.3 / 21.1 / 6.6 ps
     - 538.6 / 71.9 / 25.6 / 6.4 ps
   * - IR drop, partition (FF) VDD / VSS
     - 0.473% / 0.281%
     - 0.502% / 0.474%
   * - IR drop, top (TT) VDD / VSS
     - 1.006% / 1.041%
     - 1.123% / 1.164%
   * - IR drop combined, worst rail
     - 1.479% VDD at ``u_partition_2``
     - 1.637% VSS at ``u_partition_1``
   * - Power at the workload: partition (FF) / all (TT)
     - 22.90 / 189.22 mW
     - 25.58 / 211.46 mW
   * - SLVT: partition / top / cluster
     - 7.7% / 6.4% / 7.5%
     - 7.9% / 6.2% / 7.7%
   * - Cells: partition / top / all
     - 20,437 / 27,683 / 191,179
     - 20,870 / 27,824 / 194,784
   * - Longest chain, lockup latches, top hold cells
     - 5,332 flops, 128, 769
     - 5,330 flops, 141, 812
   * - Coverage, lines / branches: partition; top
     - 98.482 / 97.619%; 98.879 / 97.727%
     - the same
   * - Mutants, all / control: partition; top
     - 29 of 30 / 20 of 20; 29 of 30 / 17 of 20
     - the same

The top's worst setup paths are ``ivl_ready`` into the output stage's entries at both
grades; the partition's are the slab path (900 MHz) and the setup multiplier (1 GHz).
The survivors at the top are bit 26 of the counter read mux (draw over all modules),
and in ``u_partition_7`` ``result_valid`` stuck at 1, ``reset_store_n`` stuck at 1 and
the new backpressure term's ready count stuck at 0 (control draw); the last is the one
the release adds, and ``make bench-ghz-broken`` fails it with the bench's partition
monitor.

Not run here
------------

``make ghz-repeat`` was not run on this build. The layouts of releases 1.0 to 1.5 were
not built, and their checks not run.
