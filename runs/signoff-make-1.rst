make signoff, run 1
===================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean checkout of
commit ``8719a43`` with an empty build folder (53 minutes at eight threads).
It built both levels from RTL to GDS, ran the whole sign-off of
``svot_partition`` and then of ``svot_cluster``, the own checks and the IR
maps. The partition gave SIGNOFF PASS. The top passed 28 checks, levels
among them, and failed electrical alone: two pins at SS were over the 0.32 ns
slew limit (0.3262 ns at the D pin of
``u_down_bus.gen_column[2].u_word.q[108]``, 0.3207 ns at ``_21348_/A``),
after the buffers that the ECO stage had added. Every own check passed.

The ECO stage now runs ``repair_design`` before its timing repair (commit
after this run). On the rebuilt top, ``signoff run --only slack,electrical``
passes (setup +147.6 ps, hold +3.9 ps); a whole run on it was not made, so
electrical stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - Setup slack, func SS
     - +28.6 ps
     - +147.9 ps
     - 0
   * - Hold slack, FF (both modes)
     - +8.0 ps
     - +3.9 ps
     - 0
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
   * - Synthesized / placed cells
     - 16,317 / 19,903
     - 16,956 / 30,813
     -
   * - Coverage, lines / branches
     - 98.5% / 97.6%
     - 98.8% / 98.0%
     - 90%
   * - Mutants detected (control)
     - 96.7% (100%)
     - 96.7% (90%)
     -

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS: partition 8 chains (4,987 flops); cluster 10 chains, 48,042
       flops, 7,924 shift cycles
   * - X after reset
     - PASS: RTL of the cluster (982 core and 88 APB samples), netlist of
       the partition (841 samples)
   * - SLVT share
     - PASS: 7.1% of the partition's cells, 6.9% of the cluster's
   * - Clock tree, flat
     - PASS: insertion 512.8 ps, skew 51.2 ps, skew in a partition 34.8 ps,
       partition pins 7.6 ps (SS)
   * - Flat timing
     - PASS: setup +20.0 ps (func SS), hold +3.8 ps (shift FF)
   * - IR maps
     - PASS at both levels (figures above); the top's maps are
       ``doc/images/cluster_ir_vdd.png`` and ``cluster_ir_vss.png``

The top's worst drop lies at the north row's partitions (341.3, 198.7) um on
VDD and (208.9, 196.6) um on VSS; with the partition's own drop the total is at
most 1.36% against the 2.4% that the levels share. Hold at the top's FF
corner is the thinnest margin, 3.8 ps flat and 3.9 ps at sign-off.
