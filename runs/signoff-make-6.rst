make signoff, run 6
===================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``4edc813`` with an empty build folder, in 35 minutes on 15 cores. It is the
first whole run of the flow of release 1.1 (``cluster-clock-route-1.rst``):
designed clock nets routed first and kept, chains stitched on the tree, hold
repaired only where it misses, on sign-off's extraction. The partition's
layout came out byte for byte as release 1.0's, and the top's as the last
build of ``cluster-clock-route-1.rst``. The run wrote ``runs/signoff.csv``
anew.

Verdicts:

- ``svot_partition``: SIGNOFF PASS, 28 checks passed
  (``excerpts/signoff-make-6-svot_partition.txt``).
- ``svot_cluster``: SIGNOFF PASS, 29 checks passed
  (``excerpts/signoff-make-6-svot_cluster.txt``).
- Own checks: every check passed, each bad input failed for its reason, and
  the release targets were all met (``excerpts/signoff-make-6-own-checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 1.0
     - Run 6
   * - Setup at SS / hold at FF, both modes
     - +147.6 / +3.9 ps
     - +38.8 / +7.3 ps
   * - Flat timing, setup / hold
     - +20.0 / +4.6 ps
     - +20.0 / +7.2 ps
   * - Placed cells / hold cells / lockup latches
     - 30,824 / 6,066 / none
     - 25,676 / 667 / 97
   * - Cell area
     - 5,025.1 um2
     - 4,620.6 um2
   * - Own power at the workload (per-instance table)
     - 6.099 mW
     - 5.878 mW
   * - Power in all / IR drop VDD / VSS (TT)
     - 187.91 mW / 0.999% / 1.034%
     - 187.69 mW / 0.998% / 1.034%
   * - Shift cycles a pattern
     - 7,860
     - 5,313
   * - Clock insertion / skew / partition pins, flat at SS
     - 512.8 / 51.2 / 7.5 ps
     - 536.2 / 58.0 / 5.6 ps

The partition's figures are those of release 1.0: setup +28.6 ps, hold
+8.0 ps, 22.73 mW, IR 0.545% / 0.415% at FF. The combined drop is 1.544%
(VDD, ``u_partition_2``).
