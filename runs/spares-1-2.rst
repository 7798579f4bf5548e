Spares 2: release 1.3's spare cells at both levels
==================================================

``make spares`` ran the stage of ``flow/spares`` on release 1.1's routed partition and on
release 1.2's routed top (the ECO's layout), in the working build at commit ``d762798``
with 8 threads, and the stage's later commits changed only its reports. Two builds gave
the same DEF, database and GDS at both levels (SHA-256 compared). The partition took 5 s
and the top 52 s from the routed database to the extracted layout, against 30 minutes
allowed. Sign-off ran on both levels with ``--record`` (``runs/signoff.csv``).

What went in
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares and ties
     - Spare flops, on leaves
     - Spare area
     - Decap area taken
   * - Partition
     - 19
     - 285 and 285
     - 38 ``clk`` on 35 leaves
     - 42.94 um², 1.28% of 3,359.00 um²
     - 43.54 of 3,804.74 um² (1.1%)
   * - Top
     - 41
     - 613 and 613
     - 70 ``clk`` and 10 ``pclk``, each on its own leaf
     - 91.99 um², 1.83% of 5,021.92 um²
     - 96.17 of 12,370.05 um² (0.8%)

By kind, a level holds the mix of the plan in every group: INVx1 38 and 82, INVx3,
BUFx2, BUFx4, AO21x1, OA21x2, XOR2xp5 and AO22x1 19 and 41 each, NAND2xp5 and NOR2xp33
38 and 82 each, and DFFHQNx1 38 and 80. Every group is complete. The spare cell check
(``make check-spares-cells``) reads:

::

    cell reach: worst 24.09 um from u_ray_state_store.body_slices\[1\].u_slice.u_macro_1711
      (TIEHIx1_ASAP7_75t_L) at (44.74, 118.67) to group m4; 0 of 19903 cells beyond 30 um
    register reach clk: worst 20.28 um from u_ray_setup.pending_box\[152\]$_DFF_P_ at
      (39.18, 48.73) to spare_w2_clk_flop_0; 0 of 4987 registers beyond 30 um
    tie nets: 285 checked, 0 across a gcell edge (gcells 0.57 x 0.57 um)

    cell reach: worst 25.49 um from eco1_repeater_0 (BUFx4_ASAP7_75t_R) at (538.19, 190.22)
      to group em1; 0 of 26489 cells beyond 30 um (tap cells left out)
    register reach clk: worst 20.29 um from u_merge.gen_hop\[0\]...q\[8\]$_DFF_P_ at
      (94.53, 127.84) to spare_s02_clk_flop_1; 0 of 8012 registers beyond 30 um
    register reach pclk: worst 15.50 um from u_registers.count_read\[4\]\[23\]$_DFFE_PP_
      at (10.39, 89.78) to spare_wm1_pclk_flop_3; 0 of 365 registers beyond 30 um
    tie nets: 613 checked, 0 across a gcell edge (gcells 0.57 x 0.57 um)

Two earlier places missed the reach rule and were moved before this build: group m4 at
(56, 88) left 12 cells along the partition's north edge between the ray-state macros
30.0 to 30.8 um away, so it stands at the channel's north end (56, 97.5); and group em1
at (538, 160) left ``eco1_repeater_0`` 30.2 um away, so it stands at (538, 165). Tap
cells (1,517 of them at the top's channel and margin ends) are left out of the reach
rule, since no fix reaches them, and counted in the placed area. The check reads routed
segments and vias for the tie nets' extent; the router's minimum-area patches are not
counted, and one of them on each of two partition tie nets reaches 8 nm past a gcell
line in an earlier build, with the wire's centre lines inside.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells added
     - 570 (the spares and ties)
     - 1,226 (the spares and ties)
   * - Moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 334: 285 tie nets, 35 leaves, 14 others
     - 1,229: 613 tie nets, 80 leaves, 536 others
   * - Keep items
     - ports, pins, pin order, outline, placement, clock tree, logic, netlist
     - the same

A leaf that takes a spare flop keeps its wire and gains a stub: 2,804 of the partition's
2,825 leaf segments are unchanged. The other rerouted nets are the router's own: every
changed segment of them lies within 6.3 um of a group (median 1.9 um), where the
detailed router moved a neighbour's wire to reach a new pin. They are many more at the
top, whose spine rows are the densest, and none changed a designed clock net (0.0%
growth). Equivalence and the RTL comparison took the spare flops without a setting:
both passed at both levels. The spare registers have no output and their D is constant.

Partition views
---------------

The partition's abstract is the same file as release 1.1's, byte for byte: its
obstructions cover every routing layer already, so the spares' shapes change nothing.
Its Liberty views keep the same 286 pins and the same 572 arcs (related pins and timing
types in order). The views carry no leakage (the timing model writes none); the tables'
values move slightly with the new parasitics. Sign-off's power of the partition rose
from 22.726 to 22.775 mW at FF, clock power from 2.601 to 2.616 mW and leakage from
18.10 to 18.12 uW.

Global route
------------

The partition's incremental global route found no gcell edge over capacity. At the top,
the report lists the same 12 gcell edges over x = 369 to 376 um on the designed east
branch that release 1.1's and 1.2's own rounds list, and no other. The router
violations are 0 at both levels.
