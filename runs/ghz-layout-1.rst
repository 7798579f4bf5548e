1 GHz grade, layout run 1: both levels at 1.000 ns
==================================================

``make ghz-layouts`` built both levels of the 1 GHz grade from release 1.4's RTL
(``make ghz-sources``) with the grade's constraints, in ``build/ghz``: the partition at 8
threads, then the top at 8 threads on the partition's routed views with their spares. The
stage scripts are the 900 MHz grade's; each level reads its grade file after its own
settings (``flow/partition/grade_1ghz.tcl``, ``flow/cluster/grade_1ghz.tcl``). The top took
four tries; this record gives what stopped each and what changed.

Partition
---------

Synthesis at 1.0 ns gave 16,486 cells (16,317 at 1.111 ns) with 5.9% SLVT (4.6%), and
estimated the clock met with 2 ps to spare. The grade keeps the 900 MHz core (116.208 x
116.640 um, die 120.528 x 120.960 um); from the cell area alone the floorplan would have
been 116.640 um square. The flow closed without any change to its settings:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 ns
     - 1.111 ns (release 1.1)
   * - Placement, ideal clocks: setup at SS
     - +3.1 ps
     - +28.5 ps
   * - Final, router's timing: setup at SS / hold at FF
     - +20.8 / +10.0 ps
     - +20.0 / +10.1 ps
   * - Cells / hold buffers / SLVT
     - 20,212 / 1,696 / 8.4%
     - 19,903 / 1,629 / 7.1%
   * - Utilization
     - 56%
     - 55%

The ECO aims at +20 ps on the router's own extraction, which the flat timing reads, so the
partition keeps the plan's closure margin of 10 ps with 10.8 ps to spare.

Top
---

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Global route after repair
     - Outcome
   * - 1
     - none (the 900 MHz settings)
     - setup +11.7 ps at SS, 6 tracks of overflow
     - stopped by the route stage's overflow rule
   * - 2
     - inputs' hold met at the registers
     - +61.1 ps, no overflow
     - routed: +75.7 ps, 932 hold cells, router DRC 0
   * - 3
     - partition rebuilt with the spares' tie margin (below)
     - +34.2 ps, 9 tracks of overflow
     - stopped by the overflow rule
   * - 4
     - hop fences' spine stretch at 75%
     - +56.7 ps, no overflow (tightest 134%)
     - routed: +64.4 ps, 615 hold cells, router DRC 0

Tries 2 and 4 left the pins where the placer's pin assignment put them, which follows
the netlist: 398 of the 435 signal pins were not where release 1.4's abstract has them.
From try 5 on, the floorplan draws each pin from a table written from that abstract
(``flow/cluster/pins_release_1_4.txt``); place_pin had drawn the M6 pins 0.070 um wide
against release 1.4's 0.069 um (try 5), so the shapes go into the database as they are
(try 6). Tries 5 and 6 differ by that 1 nm alone, yet try 5 ended at +62.0 ps and try 6,
repaired to the 900 MHz grade's 2 ps, at +2.4 ps after 323 more delay cells in the ECO,
on ``ivl_ready`` into the output stage's entries: their clock comes 56 ps before the port registers' mean at SS and 40 ps after
it at FF, so their ``ivl_ready`` paths need delay cells for hold and lose setup to the
early clock. A repair to 2 ps leaves the top's margin to chance, so try 7 repairs setup
to 21 ps, the plan's closure margin of the top (20 ps at sign-off) and the router's 1 ps:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - After detailed route
     - After the ECO
   * - 5
     - release 1.4's pin places, drawn by place_pin
     - +62.0 ps, 1,004 hold cells
     - +62.0 ps, hold +7.5 ps; M6 pins 1 nm wider than release 1.4's
   * - 6
     - pin shapes drawn in the database
     - -20.0 ps, 585 hold cells
     - +2.4 ps, hold +7.1 ps, 336 hold cells added
   * - 7
     - setup repaired to 21 ps
     - +1.1 ps, 603 hold cells
     - +22.3 ps, hold +7.1 ps, 257 hold cells added; LEF as release 1.4's

Try 1's worst path at global route was ``nld_valid`` into ``u_node_load.load_active``,
with two delay cells (82.2 and 57.6 ps at SS) between the port buffer and the first gate;
``ivl_ready`` into ``u_merge.u_output.final_sent`` had an HB4 of 114.6 ps. The router's
hold repair pads the net that leaves a port, ahead of the port's fan-out, so one padding
for a few registers that miss hold delays every path of the port. On try 1's database,
only ``u_node_load.seen`` (-46.1 ps), ``octree_valid`` (-25.6), ``node_valid`` (-25.3)
and ``mode[1]`` (-12.4) missed hold at FF from ``nld_valid``, while ``ready_q`` had +161 ps
of setup. From try 2 on, ``repair_port_hold`` puts a delay cell in front of each register
pin that a ray, node-load or ``ivl_ready`` input reaches with less than the hold margin
at FF, sized by the missing hold (HB1 to HB4, 12 to 37 ps at FF), and the nets from those
ports to their first fan-out are dont_touch while the router's own hold repair runs. It
placed 737 cells in try 2 and 583 in try 4 at global route.

Tries 1 and 3 overflowed on one column of gcells at x = 251.4 um across the whole spine,
in the spine stretch of column 1's hop fence. A database written after try 3's repair held
416 slew buffers (``load_slew*``) in the 27 um of spine from x = 235 to 262 um, driving the
hop's FIFO entries (225 D pins and 125 SE pins) from the partitions' ``ivl_data`` pins;
release 1.4 has 397 there and routed at 145% of what detailed routing can fill, with no
overflow. Try 4 fills the fences' spine stretches to 75% instead of 85%, so that more of
each hop lies in its channel part; its tightest area was 134%.

Spare cells
-----------

The first spare stage of the top (after try 2) left tie net ``spare_s07_tie_0_low`` over
a gcell line: its wire ran to y = 129.99 um, 0.09 um above the tie's row and 0.03 um into
the next gcell row, and the spare check failed it (the stage's own count reads the global
route's guides, which stayed in one gcell). The grade's spare plan keeps a tie's row
0.1 um inside its gcell row at both ends (``--tie-margin``, ``SPARE_TIE_MARGIN_UM``); the
900 MHz grade's plan is unchanged. With it the check passes at both levels.

Not checked here
----------------

The layouts' sign-off, flat timing and own checks are in the release record. The tries
that stopped left no routed database.
