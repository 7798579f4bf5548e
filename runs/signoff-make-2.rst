make signoff, run 2
===================

``make signoff`` ran from commit ``10d60ca`` (with ``b33b42e``, a change to
the tools' notes alone) on a replaced machine of 15 cores, with an empty
build folder, in 41 minutes (the partition's flow at eight threads, the
top's at four, each sign-off at eight). It was run without ``--record``, so
``runs/signoff.csv`` still holds run 1's figures; the figures below come from
this run's ``report.json``.

Verdicts:

- ``svot_partition``: SIGNOFF PASS, 28 checks passed, the same figures as
  run 1 to the last digit (setup +28.566 ps, hold +8.023 ps).
- ``svot_cluster``: SIGNOFF FAIL, 29 checks passed. Electrical passed every
  measured item (worst slew 0.1662 ns at SS against 0.32 ns, at
  ``scan_column_3_1/A``) and failed only on its pending rule: nothing failed
  under the row ``svot_cluster:electrical`` any more, and a row under which
  nothing fails must be removed. The row was removed after this run, which
  closes the slew miss of run 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - Setup slack, func SS
     - +28.6 ps
     - +147.6 ps
     - 0
   * - Hold slack, FF (both modes)
     - +8.0 ps
     - +3.9 ps
     - 0
   * - Worst slew at SS
     - 0.2088 ns
     - 0.1662 ns
     - 0.32 ns
   * - Static IR drop, VDD / VSS
     - 0.482% / 0.307%
     - 0.845% / 0.876%
     - 0.8% / 1.6%
   * - Power at the workload window
     - 19.2 mW
     - 160.0 mW
     -
   * - Clock skew over the level's own registers, SS
     - 24.4 ps
     - 53.0 ps
     - 80 / 100 ps
   * - Placed cells
     - 19,903
     - 30,824
     -
   * - Coverage, lines / branches
     - 98.5% / 97.6%
     - 98.8% / 98.0%
     - 90%

Own checks on the same layouts (``make -k checks ir-maps``), all PASS: scan
shift (partition 8 chains, 4,987 flops; cluster 10 chains, 48,042 flops,
7,924 shift cycles), X after reset (RTL of the cluster, netlist of the
partition), SLVT share (7.1% and 6.9%), clock tree flat (insertion 512.8 ps,
skew 51.2 ps, skew in a partition 34.8 ps, partition pins 7.5 ps, SS), flat
timing (setup +20.0 ps func SS, hold +4.6 ps shift FF), IR maps of both
levels. Each own check's bad input failed as it should.

Hold cells of the top
---------------------

The top's flow added 6,066 hold cells in this run: 3,265 at the clock tree,
63 in its shift-mode pass, 2,697 at global route and 41 in the ECO stage.
``scripts/hold_cell_sources.py build/cluster/final.def`` follows each chain
of hold cells in the final DEF to the pins that it feeds: 3,230 chain ends
feed scan-in pins, 745 D pins and 119 inverters, and 3,849 chains start at a
flop's output. Most are shift paths between neighbouring
flops of a chain that hang on different branches of the tree. At global
route, 81 endpoints missed the 3 ps margin and the repair still added 2,661
cells, because the top's tree and route stages did not pass the router's
option that limits hold repair to missed endpoints (the partition's flow and
the top's ECO stage did). The next commit passes it there too.
