Release 1.0
===========

Release 1.0 is commit ``10f6770``. ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean clone of that commit with an
empty build folder, in 44 minutes on 15 cores beside other runs, and
``make handoff`` followed. The figures were recorded in ``make signoff``
run 5 (``signoff-make-5.rst``) and the release run's record check found
every one of them again within 2%.

Verdicts
--------

- ``svot_partition``: SIGNOFF PASS with the release bars, 29 checks
  passed, 5 not applicable
  (``excerpts/release-1.0-svot_partition.txt``).
- ``svot_cluster``: SIGNOFF PASS with the release bars, 30 checks passed,
  4 not applicable (``excerpts/release-1.0-svot_cluster.txt``).
- Own checks: scan shift, X after reset, SLVT share, clock tree, flat
  timing and the IR maps all PASS, and each bad input failed for its
  stated reason (``excerpts/release-1.0-own-checks.txt``).
- Hand-off: 39 files with their SHA-256 sums
  (``excerpts/release-1.0-handoff.txt``).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Target
   * - Setup slack, SS, worst mode
     - +28.6 ps
     - +147.6 ps
     - 0 at 1.111 ns
   * - Hold slack, FF, worst mode
     - +8.0 ps
     - +3.9 ps
     - 0
   * - Flat timing across the hierarchy
     - setup +20.0 ps (func SS), hold +4.6 ps (shift FF)
     -
     - 0
   * - Clock insertion / skew, flat, SS
     - 34.8 ps within a partition, 7.5 ps at its pins
     - 512.8 ps / 51.2 ps
     - 595 / 100 ps, 80 and 20 ps
   * - Die
     - 120.528 x 120.960 um, 14,579 um²
     - 542.052 x 262.440 um, 142,256 um²
     - 14,580 / 142,260 um²
   * - Static IR drop, VDD / VSS
     - 0.545% / 0.415% (FF)
     - 0.999% / 1.034% (TT)
     - 0.8% / 1.6%
   * - Both levels combined
     - 1.544% (VDD, ``u_partition_2``)
     -
     - 2.4%
   * - Power, workload's steady window
     - 22.73 mW (FF)
     - 187.91 mW (TT)
     -
   * - Step rate: workload / ten rays in flight
     -
     - 0.999 / 0.9932
     - 0.98
   * - Ray rate, 256 rays into an empty cluster
     -
     - 0.966
     - 0.95
   * - Line / branch coverage
     - 98.5% / 97.6%
     - 98.8% / 98.0%
     - 90%
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 96.7% / 90%
     - 85% / 70%
   * - Cells, synthesis / placed
     - 16,317 / 19,903
     - 16,956 / 30,824 (190,048 in all)
     -
   * - SLVT share
     - 7.1%
     - 6.9%
     - 32%
   * - Scan
     - 8 chains, 4,987 flops
     - 10 chains, 48,042 flops, 7,860 shift cycles a pattern
     - every chain shifts

Hand-off
--------

``build/handoff`` holds, for each level, the merged GDS, the LEF, Liberty
at three corners, the final netlist, the SPEF, the SDC of both modes, the
routed DEF and the router's database, the voltage tables and IR maps of
both rails, the locked limits, and for the top the bump table, with
``power.csv`` (each level and each partition instance) and
``power_settings.toml`` beside them. ``doc/integration.rst`` (Hand-off
views) says what each file is and which run made it.

What the release leaves out
---------------------------

- Sign-off's DRC runs on a draw of windows (36 of 169 at the partition,
  297 of 1,485 at the top). Seeds 1 to 4 found no judged marker either
  (``sampled-checks-1.rst``). LVS traces metal and vias to the cells'
  pins, since the kit has no LVS deck.
- One set of RC rules serves every corner, glitch power is left out, and
  the SRAM power is the specification's estimate.
- The top's IR check pairs the partitions' power at FF with the top's
  supply at TT.
- Surviving mutants of the default draw: counter read bit 26 at the top,
  ``result_valid`` stuck at 1 (open), ``reset_store_n`` stuck at 1 (proved
  on the store unit, argued for the partition).
- The scan chains are unbalanced (``cluster-scan-1.rst``), and the top's
  FF hold margin is +3.9 ps.
- The own checks cover scan shift, X after reset, flat timing, skew and
  insertion, SLVT share and the floorplan rules. They do not run ATPG, so
  no fault coverage is claimed.
