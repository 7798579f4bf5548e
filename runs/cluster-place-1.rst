Top placement, run 1
====================

The top was synthesized with the partition as a black box, floorplanned with
eight abstracts of the placed partition (125.28 um a side with its halo
grid), given its M7 grid and M8/M9 mesh, and placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 561.06 x 271.08 um, aspect 2.07
   * - Spine / channels
     - 11.88 um / 11.86 to 11.90 um
   * - Top cells
     - 19,392 after repair, 3,395 um2, plus 9,850 taps and end caps
   * - Utilization of the top's own rows
     - 18.5%
   * - WNS / TNS at SS, scan held at 0
     - +77.7 ps / 0
   * - Worst hold, ideal clocks
     - -20.2 ps

The partition is timed from a slow-corner model written from its placed
database, so paths through it are an estimate.

With ``scan_en`` free in the functional mode the worst path was -403 ps
(``scan_mode`` through the reset bypass to ``ivl_valid``). We removed the
scan bypass from the port enable of ``reset_sync``, which needs none, so
that no path runs from a reset or test pin to a port; ``scan_mode`` is held at
0 in the functional constraints.
