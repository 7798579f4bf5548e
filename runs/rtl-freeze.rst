RTL freeze
==========

The RTL of both levels is frozen at commit ``92f9b35``, the last change to
``rtl/``. After it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The scan chains of both levels, the hold
cells and the clock trees are added by the flow and are not RTL changes.

The figures below come from the synthesis and floorplan stages of
``make partition-final cluster-gds`` on that RTL (cell areas from the
synthesis statistics, outlines from the floorplan logs).

Measured cells
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Registers
     - Cell area (um²)
     - Macros
   * - ``svot_partition``
     - 16,317
     - 4,987 (synthesis's count)
     - 2,973.3 (LEF), 2,609.8 (Liberty)
     - 12, 4,162.4 um²
   * - ``svot_cluster``, own logic
     - 17,588
     - 8,311
     - 3,224.7 (Liberty)
     - 8 partitions

Partition outline
-----------------

The core holds the standard cells, room for 2,000 hold cells of a BUFx2's size
(145.8 um²) and the twelve macros at 54% utilization:

- cells and macros: 2,973.3 + 145.8 + 4,162.4 = 7,281.5 um²
- core at 54%: 13,484.3 um², taken up to the 0.432 um by 2.16 um grid of the
  macro origins: 116.208 x 116.640 um (13,554.5 um², 53.7%)
- die with a 2.16 um margin on each side: **120.528 x 120.960 um**
  (14,579.1 um²)

This replaces the plan's estimate of a 120.15 um core and a 122.31 um die,
which assumed 26,000 cells of 0.14 um².

Top die
-------

Two rows of four partitions face a horizontal spine, with channels between
the columns. Spine and channels are 44 rows (11.88 um), the most whole rows
within 12 um.

- width: west margin 16.20 + 4 x 120.528 + 3 x 11.88 + east margin 8.10 =
  542.052 um
- height: 4.32 + 2 x 120.960 + 11.88 + 4.32 = 262.440 um
- die: **542.052 x 262.440 um** (142,256 um²), aspect 2.07

The plan's 516.24 x 256.62 um assumed 6.48 um channels and a 4.32 um east
margin. The floorplan gives the channels the spine's 44 rows and the east margin
8.10 um.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``5da5273``
     - Event sums are added column by column along the spine; the top
       synthesizes to 16,964 cells instead of 17,588.
     - The spine congestion run (``cluster-spine-2.rst``) found 72 event
       wires at the busiest cut where the plan counts 12.
