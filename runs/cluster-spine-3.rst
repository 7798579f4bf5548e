Spine congestion, run 3
=======================

The third count of the spine's M4 and M6 tracks (``make cluster-spine``,
global route of the top in the ``make signoff`` run of commit ``8719a43``,
from a clean checkout) follows the three fixes of ``cluster-spine-2.rst``:
event sums added column by column in the RTL, fences that keep each merge
hop and its port registers east of its column's tap during global
placement, and chains 8 and 9 stitched again after detailed placement, west
to east through strips that end at each cut.

.. list-table::
   :header-rows: 1

   * - Cut
     - Run 1 (no top scan)
     - With top scan, before the fixes
     - Run 3
   * - Middle of column 0
     - 56.8%
     - 53.4%
     - 58.4%
   * - Channel 0 to 1
     - 48.5%
     - 43.2%
     - 54.4%
   * - Middle of column 1
     - 27.8%
     - 14.0%
     - **48.5%** (217 of 421)
   * - Channel 1 to 2
     - 40.6%
     - 50.6%
     - 50.6%
   * - Middle of column 2
     - 36.6%
     - 29.7%
     - 49.2%
   * - Channel 2 to 3
     - 47.0%
     - 44.9%
     - 58.4%
   * - Middle of column 3
     - 57.0%
     - 50.6%
     - 49.6%

The middle column is the global route of the new RTL on the flow of commit
``5da5273`` (a scratch build at four threads). Every cut of run 3 keeps more
than the 30% that design review R10 asks, with no overflow and no router
violations. ``doc/images/spine_congestion.png`` is run 3's map: from the top,
M2, M4, M6, and M4 with M6 together, west on the left.

Chain 8 (7,860 flops) crosses each of the seven cuts once, against 15 to 55
times before; chain 9 stays in the west margin. Chains 0 to 7 pass each
channel once by their partition order, so by this count a cut carries ten
scan wires or fewer against the budget of 16 (the partition chains' own
wires were not counted). Flops within 1.08 um of a cut are held in place after the second
stitch, so that a later legalisation can't move one across.

What it cost: the tree stage's hold repair in ``func`` inserted 3,263 cells,
against 1,334 on the same RTL without the fences and the second stitch. The
cause was not isolated. Setup after the ECO is +126.6 ps at SS and hold
+10.0 ps at FF in the flow's own report.
