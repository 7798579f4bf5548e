Release 1.5 (1 GHz grade), release run
======================================

Release 1.5 is the 1 GHz grade of both levels, laid out anew from release 1.4's RTL at
``clk`` 1.000 ns on the 900 MHz grade's outlines and pins (the plan, 1 GHz grade;
``ghz-bench-1.rst``, ``ghz-layout-1.rst``), and run on release 1.4's bench with its APB
monitor corrected (``ghz-bench-2.rst``). Its release commit is ``f7c59b1``. From a clean
clone of that commit with an empty build folder and the lock copied beside it, ``make
signoff SIGNOFF_FLAGS=--release`` ran in 91 minutes (5,447 s) on 15 cores and exited 0;
``make handoff`` then ran in 12 s and ``make handoff-900`` in 15 s. All four configurations
of both grades' newest layouts end SIGNOFF PASS with the release bars. Releases 1.4
(``5b4950a``) to 1.0 (``10f6770``) stay as they were.

The first candidate, ``9ea5de9``, failed the release bars on the locked bench's
``access_error`` run alone (25 checks passed at each level). The layouts did not change
between the two candidates: no input of a layout changed, and this run's layouts equal the
first candidate's.

Rebuilds
--------

The run built every level from its committed files in the order of the releases.
``make check-rebuilt-ghz`` found the layouts of releases 1.1, 1.2, 1.3 and 1.4 equal to
their hand-off manifests, byte for byte (release 1.3's and 1.4's GDS too). The grade's
layouts came out byte for byte as in the working build: databases, DEFs, netlists and GDS
of both levels and both abstracts, 14 files compared. ``make ghz-repeat`` had rebuilt the
same layouts byte for byte in a folder of its own (``ghz-layout-1.rst``).

Verdicts
--------

Each run was made with the release bars; its excerpt is in ``excerpts/``.

- ``svot_partition-spares`` (900 MHz partition, release 1.3): SIGNOFF PASS, 30 checks
  passed (``release-1.5-svot_partition-spares.txt``).
- ``svot_cluster-eco2`` (900 MHz top, release 1.4): SIGNOFF PASS, 31 checks passed,
  ``frozen`` and ``record`` among them (``release-1.5-svot_cluster-eco2.txt``). Both 900
  MHz configurations run release 1.4's bench at 1.111 ns as released, with the monitor
  fault latent (``ghz-bench-2.rst``).
- ``svot_partition_1ghz``: SIGNOFF PASS, 29 checks passed, ``record`` among them. The
  bench check and gatesim passed all eleven runs, the latter on the synthesized and the
  final netlist. Coverage: lines 98.482% and branches 97.619%. Mutants: 29 of 30 and 20
  of 20 (``release-1.5-svot_partition_1ghz.txt``).
- ``svot_cluster_1ghz``: SIGNOFF PASS, 30 checks passed, among them ``equiv``, ``rtl``,
  ``slack``, ``clocks``, ``electrical``, ``ir``, ``drc``, ``lvs``, ``goals``, ``record``
  and ``levels``, the last on the partition's passing run. Coverage: lines 98.876% and
  branches 98.058%. Mutants: 29 of 30 and 18 of 20 (``release-1.5-svot_cluster_1ghz.txt``).
- Own checks of the 900 MHz grade (``make checks-eco2``): every check passes, and release
  1.4's 31 targets are met. Every bad input failed for its stated reason.
- Own checks of the 1 GHz grade (``make check-rebuilt-ghz checks-ghz``): every check
  passes. That covers the earlier releases rebuilt, floorplan rules, spare cells and scan
  shift of both levels, the clock tree, flat timing, SLVT share, X after reset, the IR
  maps, the power window, the ten-rays probe and the bench's runs of
  ``ghz-bench-2.rst``. Every bad input and bad monitor failed for its stated reason, and
  all 44 targets of the grade are met (``release-1.5-own-checks.txt``; its FAIL lines are
  the bad inputs).
- Hand-off: ``make handoff`` wrote the grade's 42 files in ``build/handoff_1ghz`` with their
  SHA-256 sums (``release-1.5-handoff.txt``). Each equals the first candidate's hand-off
  but the top's SPEF, whose extractor's date line alone differs. ``make handoff-900`` wrote
  the 900 MHz grade's 42 files in ``build/handoff`` (``release-1.5-handoff-900.txt``).
  They equal release 1.4's hand-off in the same way.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
   * - Partition, sign-off
     - +29.3 ps, ``u_ray_setup.operand_recip[6]`` to ``partial[1][26]``
     - +8.3 ps in both modes, ``u_step_control.control_data[30]`` to the control
       slice's ``wdata_in[30]``
   * - Top, sign-off
     - +21.8 ps, ``ivl_ready`` to ``u_merge.u_output.gen_entry[0].u_entry.q[23]``;
       shift +284.3 ps
     - +7.4 ps in both modes, ``scan_in[9]`` to ``u_registers.count_read[3][29]/SI``
   * - Flat, both levels
     - +20.9 ps, ``u_ray_state_store.slab_state[29]`` to ``u_slab_test.work[2]`` in each
       partition; shift +284.0 ps
     - +7.3 ps

The 900 MHz grade against the 1 GHz grade
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz (release 1.4)
     - 1 GHz (release 1.5)
   * - Setup at SS: partition / top / flat
     - +28.6 / +37.8 / +20.0 ps
     - +29.3 / +21.8 / +20.9 ps
   * - Hold at FF: partition / top / flat
     - +8.0 / +7.3 / +7.3 ps
     - +8.3 / +7.4 / +7.3 ps
   * - Clock insertion / skew / block skew / partition pins (SS)
     - 537.1 / 58.7 / 34.8 / 5.6 ps
     - 525.3 / 45.9 / 34.1 / 6.0 ps
   * - IR drop: partition (FF) / top (TT) / combined, VDD and VSS
     - 0.546 / 0.415%; 1.001 / 1.036%; 1.546 / 1.451%
     - 0.644 / 0.672%; 1.130 / 1.171%; 1.774 / 1.842%
   * - Power at the workload: a partition (FF) / in all (TT)
     - 22.78 / 188.26 mW
     - 25.74 / 212.72 mW
   * - Leakage: a partition (FF) / the top's own cells (TT)
     - 0.0181 / 0.079 mW
     - 0.0205 / 0.078 mW
   * - SLVT: partition / top / cluster
     - 7.0 / 6.9 / 6.9%
     - 8.1 / 6.9 / 8.0%
   * - Placed cells: partition / top, with spares
     - 20,473 / 27,715
     - 20,782 / 27,870
   * - Hold cells: partition / top
     - 1,629 / 675
     - 1,696 / 883 (664 at the inputs' registers)
   * - Longest chain / lockup latches
     - 5,431 / 97
     - 5,331 / 130
   * - Bench at its period: step / ray / ten rays
     - 0.999 / 0.966 / 0.9932
     - 0.999 / 0.966 / 0.9932

Coverage and mutants
--------------------

Sign-off measured both at 1.0 ns on all eleven runs, at each level, and the release bars
were met. The top's figures are two lines and one branch above those of the stand-in
configuration of the first candidate, which left out the ``access_error`` run. Its
mutants and their verdicts are the same, and so are its survivors: bit 26 of the counter
read mux, ``result_valid`` and ``reset_store_n`` stuck at 1. These survivors are release
1.4's, and the README lists them with their reasons. The stand-in is removed.

Not checked
-----------

- ``make signoff-earlier`` was not run again, since every earlier layout came out byte for
  byte. Its six configurations passed on these layouts in the release runs of releases
  1.3 and 1.4, and this run passed the two newest of them again.
