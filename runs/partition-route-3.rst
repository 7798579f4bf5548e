Partition routing, run 3
========================

The route stage now refuses global routes with overflow before detailed
routing. The router keeps a route with a little overflow and only reports it,
and the route of run 2 had kept five overflowed edges, which the detailed
router then cleared::

   M4              262898         65588           24.95%             1 /  0 /  2
   M6              215470         49924           23.17%             1 /  0 /  3
   [INFO GRT-9011] Tightest area (51.3, 65.0) (53.6, 67.3) um: 102% of what detailed routing can fill

The stage counts the entries of both congestion reports (the full route and
the incremental one after repair) and stops on any. The edges left were
gcells over the west upper bank's corner where an M6 strap leaves three
tracks and four nets cross. Total use was 22% of the tracks, so the platform's
25% capacity cut was lowered rather than the placement spread.

.. list-table::
   :header-rows: 1

   * - Adjustment, rounds
     - Overflowed edges
     - Routed SS setup / FF hold
     - Violations
   * - 0.25, 50 (platform)
     - 7 (both reports)
     - +23.0 / +3.1 ps
     - 0
   * - 0.15, 50
     - 6
     - not routed
     -
   * - 0.15, 100
     - 6
     - not routed
     -
   * - 0.10, 100
     - 0
     - +21.5 / +7.4 ps
     - 0

The whole sign-off run was started on the layout of run 2 before this gate
existed, so its routing, DRC and LVS results are of that layout.
