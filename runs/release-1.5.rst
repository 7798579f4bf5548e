Release 1.5 (1 GHz grade), release run
======================================

Release 1.5 is the 1 GHz grade of both levels, laid out anew from release 1.4's RTL at
``clk`` 1.000 ns on the 900 MHz grade's outlines and pins (the plan, 1 GHz grade;
``ghz-bench-1.rst``, ``ghz-layout-1.rst``). Its candidate is commit ``9ea5de9``. From a
clean clone of that commit with an empty build folder and the lock copied beside it,
``make signoff SIGNOFF_FLAGS=--release`` ran in 52 minutes (3,142 s) on 15 cores. Its
``make handoff`` stopped after 11 s on the 900 MHz grade's sign-off runs, which ``make
signoff`` no longer makes; with ``make handoff`` narrowed to the grade's set (commit
``d569158``, which changes no input of a layout) it ran on the same build in 14 s. The grade is not signed off with the release bars: both configurations end
SIGNOFF FAIL there, on the locked bench's ``access_error`` run alone (below). Releases 1.4
(``5b4950a``) to 1.0 (``10f6770``) stay as they were.

Rebuilds
--------

The run built every level from its committed files in the order of the releases.
``make check-rebuilt-ghz`` found the layouts of releases 1.1, 1.2, 1.3 and 1.4 equal to
their hand-off manifests, byte for byte (release 1.3's and 1.4's GDS too). The grade's
layouts came out byte for byte as in the working build (DEF, database and GDS of both
levels), which ``make ghz-repeat`` had also rebuilt byte for byte in a folder of its own.

Verdicts
--------

- ``svot_partition_1ghz``: SIGNOFF FAIL with the release bars, 25 checks passed,
  ``record`` among them (23 of 23). Failed: ``bench`` (``run/test=access_error``),
  ``gatesim`` (the same run on the synthesized and the final netlist), and ``coverage`` and
  ``mutants``, which can't run with a failing run. Without the release bars the same four
  items stand open on ``tb/pending`` and the verdict is SIGNOFF OPEN
  (``excerpts/release-1.5-svot_partition_1ghz.txt``).
- ``svot_cluster_1ghz``: SIGNOFF FAIL with the release bars, 25 checks passed, among them
  ``equiv``, ``rtl``, ``slack``, ``clocks``, ``electrical``, ``ir``, ``drc``, ``lvs``,
  ``goals`` and ``record``; failed the same four and ``levels``, which reads the
  partition's failed run (``excerpts/release-1.5-svot_cluster_1ghz.txt``).
- Own checks of the grade: the earlier releases rebuilt, floorplan rules, spare cells at
  both levels, scan shift of both levels, clock tree, flat timing, SLVT share, X after
  reset on the grade's RTL and partition netlist, the IR maps, the power window and the
  ten-rays probe PASS, and every bad input failed for its stated reason (the FAIL lines of
  the excerpt other than the targets'). The grade's targets all pass but the three that
  read the sign-off verdicts: both levels' SIGNOFF PASS with the release bars and the top
  on a passing partition run (``excerpts/release-1.5-own-checks.txt``).
- Hand-off: 42 files of both levels in ``build/handoff_1ghz`` with their SHA-256 sums,
  equal to the working build's hand-off but for the top's SPEF, whose extractor's date
  line differs (``excerpts/release-1.5-handoff.txt``).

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

Sign-off can't measure either at 1.0 ns while a run fails. ``make ghz-stand-in`` ran
sign-off's coverage and mutants on ``svot_cluster_1ghz-ten_runs``, the same design and
bench at 1.0 ns without the ``access_error`` run, in the working build: lines 98.652% (878
of 890) and branches 97.735% (302 of 309), mutants 29 of 30 and 18 of 20, with the
survivors of release 1.4 (bit 26 of the counter read mux, ``result_valid`` and
``reset_store_n`` stuck at 1). The lines left out include the flag's own clear, which only
the left-out run reaches. The stand-in is no part of the release bars.

Not checked
-----------

- Coverage and mutants at 1.0 ns on all eleven runs, and the ``access_error`` run itself,
  until the locked bench is corrected.
- ``make signoff-earlier`` was not run again, since every earlier layout came out byte for
  byte; its six configurations passed on these layouts in the release runs of releases
  1.3 and 1.4.
