make signoff, run 5
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``6cd1a6d`` with an empty build folder, in 39 minutes on 15 cores, beside
other runs. Since run 4 the lock has gained the outlines of the RTL freeze
and the step rate with ten rays in flight, the bench has the ``ten_rays``
run and the checks that kill the mutants of further seeds
(``sampled-checks-1.rst``), the partition's sign-off runs every bench run,
and power and IR moved to the fast corner. The layouts are those of run 4:
the flow and the RTL did not change, and every layout figure came out the
same.

The run showed that at the top the drop in percent of the supply is
larger at the typical corner, so the top's configuration went back to it
(commit ``7855223``). On the same layout, ``signoff run
signoff/svot_cluster.toml --only power,ir --record`` then recorded the
top's power and drop at TT, and ``make ir-maps`` drew the maps and the
combined figure again. ``runs/signoff.csv`` holds the figures of both
runs.

**Both levels gave SIGNOFF PASS, and every own check passed.**

- ``svot_partition``: SIGNOFF PASS, 28 checks passed, 6 not applicable
  (``excerpts/signoff-make-5-svot_partition.txt``).
- ``svot_cluster``: SIGNOFF PASS, 29 checks passed, 5 not applicable, with
  power and IR at FF (``excerpts/signoff-make-5-svot_cluster.txt``); power
  and IR at TT passed again (``excerpts/signoff-make-5-svot_cluster-power-ir.txt``).
- Own checks: all PASS, each bad input failed as it should
  (``excerpts/signoff-make-5-own-checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Limit
   * - Partition setup / hold
     - +28.6 ps SS / +8.0 ps FF
     - +28.6 ps SS / +8.0 ps FF
     - 0
   * - Top setup / hold
     - +147.6 ps SS / +3.9 ps FF
     - +147.6 ps SS / +3.9 ps FF
     - 0
   * - Die, partition / top
     - 14,579 / 142,256 um²
     - 14,579 / 142,256 um²
     - 14,580 / 142,260 um²
   * - Step rate, workload / ten rays in flight
     - 0.999 / not run
     - 0.999 / 0.9932
     - 0.98 / 0.98
   * - Partition power and drop, VDD / VSS
     - 20.36 mW, 0.484% / 0.379% (TT)
     - 22.73 mW, 0.545% / 0.415% (FF, 0.77 V)
     - 0.8%
   * - Top power and drop, VDD / VSS
     - 168.99 mW, 0.895% / 0.927% (TT)
     - 187.91 mW, 0.999% / 1.034% (TT, partitions at their FF power)
     - 1.6%
   * - Combined drop of both levels
     - 1.379% (both TT)
     - 1.544% on VDD at ``u_partition_2``
     - 2.4%
   * - Top drop at FF
     -
     - 6.37 / 6.59 mV, 0.827% / 0.856% of 0.77 V
     -
   * - Surviving mutants of the default draw
     - partition: ``reset_store_n``; top: counter read bit 26,
       ``result_valid``, ``reset_store_n``
     - the same
     -
   * - Own checks
     - pass
     - pass (unchanged figures)
     -

The top's drop rises from run 4 because each partition instance now
counts with the power of the partition's own run at FF (22.73 mW, against
20.36 mW at TT), while the top's supply stays at 0.7 V. This is the
pessimistic pairing of the two corners, and it stays within each level's
limit and within the 2.4% of both.

Left out and open
-----------------

- The top's full ``report.json`` of this run was replaced by the later
  ``--only power,ir`` run, which wrote into the same folder. Its check
  lines and figures are kept in the excerpt, which is the make log.
- DRC ran on the default draw of windows. Further seeds are in
  ``sampled-checks-1.rst``.
- The scan chains are unbalanced as before (``cluster-scan-1.rst``).
