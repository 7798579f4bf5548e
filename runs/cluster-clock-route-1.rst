Top: designed clock nets routed first, chains on the tree, hold only where missed
================================================================================

These builds took the top from release 1.0's flow to the one of release 1.1:
the designed trunk, branch and column nets routed in a step of their own and
kept, the scan chains stitched on the built tree, and hold repaired only at
ends that miss, on the extraction of ``runs/cluster-extraction-1.rst``. Each
build ran the top's flow from its floorplan on the signed-off partition of
release 1.0 (4 threads, about 7 minutes to GDS). The layout of the last build
is the one that ``make signoff`` rebuilds from commit ``4edc813``.

Clock route step
----------------

A first try routed every net in the step and kept only the designed nets'
wires. The route stage after it left 719 router violations in the spine at
x = 240 to 280 um. Routing the 16 designed nets alone, with every other
signal net opened for the step and joined again afterwards, closed the later
detailed route with no violation, and the global routes kept those wires
exactly.

The global routes then failed the stage's gate. With the designed wires in
place, the first global route left 9 gcell edges over capacity (timing-driven)
and the second 5 to 18, depending on the repair before it; with the chains
stitched on the tree, 42 and 34. Every overflow lay in the spine at the
partitions' scan pins of columns 1 and 2 (x = 246 to 260 um and 376 um),
where the cut is full on M2, M4 and M6 even without the designed wires: in a
dump of the gcells there, capacity was the same with and without them, the
designed nets' usage was missing, and 25 gcells ran one track over. Routing
by length alone (``-critical_nets_percentage 0``) moved the overflow between
the first and the second route and was dropped; a lower density in the hops'
fences (70% against 85%) made it worse (8 and 10 edges).

The designed wires are now detached from their nets for each global route
and attached again before the detailed route (``global_route_around_designed``
in ``flow/cluster/settings.tcl``). The global router then routes those nets
like any other and counts their demand: both global routes came out without
overflow, and the detailed route closed with no violation. Over route and
ECO the designed nets grew by 0.3% at most in the last build
(``clock_branch_east_2_out``, 132.72 to 133.12 um, and
``clock_column_0_1_out``), against the check's 10%; a build before it took
``clock_branch_east_1_out`` 1.2% longer.

Lockup latches
--------------

A latch at every change of clock leaf (``runs/cluster-scan-2.rst``) gave
633 latches. They are clocked in functional use too, so a hop now takes one
only where its hold before repair is below 10 ps on placement estimates: 97
of 633 hops between leaves, none of the 88 into or out of partitions (worst
+8.2 ps). No hop of a chain missed hold after the latches went in (worst
+8.2 ps at FF before repair).

Hold repair
-----------

With repair only where hold misses, the global-route repair still added
1,597 cells at 437 ends, almost all on input ports, whose budgets the router
now reads as sign-off does. An input port's hold needs 40 ps or more, so the
repair there may now use the kit's delay cells, as the ECO already did: 657
cells.

.. list-table::
   :header-rows: 1

   * - Figure (router unless marked)
     - Release 1.0
     - Latch at every leaf change
     - Last build
   * - Overflow, first / second global route
     - 0 / 0
     - 42 / 34 before the detach, 0 / 0 after
     - 0 / 0
   * - Lockup latches
     - none
     - 633
     - 97
   * - Hold cells: route / ECO func / ECO shift
     - 6,066 in all
     - 1,597 / 0 / 7
     - 657 / 3 / 7
   * - Top cells
     - 30,824
     - 27,077
     - 25,676
   * - Top cell area
     - 5,025.1 um2
     - 4,803.8 um2
     - 4,620.6 um2
   * - Setup at SS / hold at FF after the ECO
     - +126.6 / +9.7 ps
     - +35.9 / +7.9 ps
     - +36.2 / +7.2 ps
   * - Longest chain
     - 7,860
     - 5,313
     - 5,313

Sign-off on the last build
--------------------------

``make cluster-slack`` with 19 groups (equivalence, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, gatesim) passed all
19; antenna is not applicable. Setup +38.8 ps at SS, hold +7.3 ps at FF in
both modes, top cell area 4,620.6 um2, the top's own power 5.878 mW against
6.099 mW in release 1.0 (per-instance table; the scratch configuration gives
the partitions no power, so the total and the IR figure of that run mean
nothing). The rtl group needs the partitions' scan inputs held at 0 in the
functional comparison, since the stitching feeds three partitions' scan
inputs from the top's flops (``signoff/svot_cluster.toml``, [[inserted]]);
without it, 24 of 1,400 macro inputs differed. DRC, LVS and the function
groups were not run on this build.

Own checks on the same layout: scan shift passed on all ten chains (5,313
shift cycles a pattern, 97 latches), the clock tree check passed (insertion
536.2 ps, skew 58.0 ps, partition pins 5.6 ps at SS, every designed net
within 10%), flat timing passed (setup +20.0 ps, hold +7.2 ps).

Left open
---------

Setup at the top fell from +147.6 to +38.8 ps at sign-off: the worst path is
now ``nld_valid`` into ``u_node_load.ready_q``, behind the hold cells that its
input now needs. The spine at the partitions' scan pins of columns 1 and 2 is
still full on every horizontal layer, so a change there may overflow again.
