make signoff, run 4
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``d2a5435`` with an empty build folder, in 37 minutes on 15 cores (the
partition's flow at eight threads, the top's at four, each sign-off at
eight), and ``make handoff`` after it. The flow is that of run 2, with
sign-off's power taken over the workload's steady window and the hand-off
views added. ``runs/signoff.csv`` holds this run's figures.

**Both levels gave SIGNOFF PASS, and every own check passed: the design is
signed off.**

- ``svot_partition``: SIGNOFF PASS, 27 checks passed, 7 not applicable
  (``runs/excerpts/signoff-make-4-svot_partition.txt``).
- ``svot_cluster``: SIGNOFF PASS, 29 checks passed, 5 not applicable
  (``runs/excerpts/signoff-make-4-svot_cluster.txt``).
- Own checks: all PASS, and each bad input failed as it should
  (``runs/excerpts/signoff-make-4-own-checks.txt``).
- Hand-off: 18 files of both levels with their SHA-256 sums
  (``runs/excerpts/signoff-make-4-handoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Limit
   * - Setup slack, worst mode, SS
     - +28.6 ps
     - +147.6 ps
     - 0
   * - Hold slack, worst mode, FF
     - +8.0 ps
     - +3.9 ps
     - 0
   * - Worst slew, SS
     - 0.2088 ns
     - 0.1662 ns
     - 0.32 ns
   * - Static IR drop, VDD / VSS
     - 0.484% / 0.379%
     - 0.895% / 0.927%
     - 0.8% / 1.6%
   * - Power over the workload's steady window (SRAMs)
     - 20.36 mW (12.25 mW)
     - 168.99 mW (162.89 mW of it in the eight partitions)
     -
   * - Clock skew over the level's own registers, SS
     - 24.4 ps
     - 53.0 ps
     - 80 / 100 ps
   * - Clock insertion, SS
     - 191.7 ps (mean)
     - 476.2 ps (mean)
     -
   * - Synthesized / placed cells
     - 16,317 / 19,903
     - 16,956 / 30,824
     -
   * - Utilization of the core
     - 55.5%
     - 88.6% (macros and partitions included)
     -
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
     - 0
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
     - partition 8 chains, 4,987 flops, 688 shift cycles; cluster 10 chains,
       48,042 flops, 7,924 shift cycles
   * - X after reset
     - RTL of the cluster (982 core and 88 APB samples, none unknown); netlist
       of the partition (841 samples, none unknown)
   * - SLVT share
     - 7.1% of the partition's cells, 6.9% of the cluster's 190,048
   * - Clock tree, flat
     - insertion 512.8 ps, skew 51.2 ps, skew in a partition 34.8 ps,
       partition pins 7.5 ps (SS)
   * - Flat timing
     - setup +20.0 ps (func SS), hold +4.6 ps (shift FF)
   * - IR maps
     - partition 0.484% / 0.379% at (93.0, 27.8) and (70.4, 28.1) um; top
       0.895% / 0.927% at (341.3, 198.7) and (208.9, 196.6) um, on the north
       row's partitions; ``doc/images/*_ir_*.png``

With each partition's own drop the total is at most 0.927% + 0.484% = 1.41%
against the 2.4% that the two levels share at the virus power.

What the run leaves out, as sign-off's notes say: DRC of the top ran on 297
of the die's 1,485 windows; LVS traced metal and vias to the cells' pins, with
no device extraction and without looking inside the partition; one set of RC
rules serves all corners; glitch power is not counted. The top's hold margin
at FF is the thinnest figure (+3.9 ps at sign-off, +4.6 ps flat), and three
mutants survive (listed in the README).
