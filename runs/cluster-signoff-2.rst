Top sign-off, runs 2 and 3
==========================

Both runs (``signoff run signoff/svot_cluster.toml -j 8 --record``) read the
top with its own scan chains (8 and 9), the ECO stage, scan_en held at 0 in
``func``, the SRAM views without placeholder power, and the partition of
``partition-signoff-3.rst``.

Run 2, on commit ``691ab83``, failed crossings alone among the checks that
had finished: the APB side's sync_cells take the APB leaf reset, which the
synchroniser entry did not list under ``gated_by``. It was stopped before DRC.

Run 3, on commit ``355b70b`` (29 minutes), passed 28 checks. It failed
levels only, because the top's RTL changed while it ran (the event sums of
``cluster-spine-2.rst``), and the partition's run covers the top's RTL
through the shared bench. No other check was affected by that change, but
the verdict stands as FAIL until both levels run again on one RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Limit
   * - Setup slack, func SS
     - -166.8 ps
     - +141.0 ps
     - 0
   * - Setup slack, shift SS
     - +785 ps
     - +696 ps
     - 0
   * - Hold slack, FF (both modes)
     - +9.7 ps
     - +12.8 ps
     - 0
   * - Power at the workload window
     - 561 mW
     - 160 mW (8 x 19.2 mW in the partitions)
     -
   * - Static IR drop, VDD / VSS
     - 3.03% / 3.14%
     - 0.844% / 0.876%
     - 1.6%
   * - Clock skew / port skew (top's registers)
     - 43.5 / 20.1 ps
     - 43.2 / 11.4 ps
     -
   * - Placed cells of the top
     - 26,858
     - 28,766
     -
   * - Crossings listed / unlisted
     - 0 / 989
     - 497 / 0
     -
   * - DRC markers outside the stock classes
     - 0
     - 0
     - 0

The worst drop of the top lies at the partitions of the north row
(``u_partition_2`` at (341.3, 198.7) um on VDD, ``u_partition_1`` at
(208.9, 196.6) um on VSS), where each partition draws its current through
its M6 pins from the M7 to M9 mesh. With the partition's own 0.482%, the
total is 1.36% of the supply against the 2.4% that the two levels share.
``doc/images/cluster_ir_vdd.png`` and ``cluster_ir_vss.png`` are drawn
from run 3's voltage tables; each partition shows as one point there.

Coverage stayed at 98.8% of lines and 98.0% of branches, and mutants at
96.7% (control 90%) with the three survivors listed in the README.
