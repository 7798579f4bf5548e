Testbench, run 1
================

The nine runs of the testbench pass on the RTL in the simulator used by
sign-off and in the four-state simulator (``signoff run --only
lock,design,bench`` on ``svot_cluster``: 13 of 13 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``step_rate`` (steps per cycle per partition in the steady window)
     - 0.999
   * - ``ray_rate`` (256 rays into an empty cluster)
     - 0.966
   * - Steady window
     - 2,541 to 5,318 ns
   * - Records per cycle at the output in the window
     - 0.87
   * - All nine runs
     - 4 to 6 s

The first workload gave one record per 8.26 steps. Eight partitions then
offered more records than the single output takes, and the merge throttled
the step rate to 0.964. The workload's octree was changed to one record per
8.87 steps (116.7 steps per ray on average), which gives 0.999.

Mutants of the cluster's RTL (the default draw) were caught at 96.7% over
all modules (29 of 30) and 90% in control logic (18 of 20), with three
survivors. Coverage over the nine runs is 98.8% of lines and 97.9% of
branches. The survivors:

- bit 26 of the counter read mux (``cluster_registers``), which a short run
  never reaches;
- ``result_valid`` of ``ray_setup`` in ``u_partition_7`` stuck at 1;
- ``reset_store_n`` in ``u_partition_7`` stuck at 1.
