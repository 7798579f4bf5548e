Integration notes
=================

``svot_cluster`` is one hard block with eight partitions inside. The chip
places four of them on its clock spine, each beside neighbours that share
the same clock. This note lists what the block needs from the chip and
what it gives at its boundary. The figures it refers to stand in the plan
and in the interface specification.

Clocks
------

The block has two clocks, both asynchronous to each other.

- ``clk`` enters at the southwest corner from the chip's clock spine.
  Inside, a designed trunk and an H-tree take it to every register and
  macro clock pin. Its insertion is built to the figure in the plan
  (section Clocking), so that the block matches the neighbours on the
  same spine.
- ``pclk`` drives the APB slave alone and enters on the west edge.
- In the ``shift`` mode both clocks run at the scan shift period.

The port budgets of each interface are given in the plan (section Timing
budgets). They count from the mean clock arrival at our port registers,
not from the ``clk`` pin. A neighbour built to the same insertion sees
them as written, and its launch latency and ours cancel.

Resets and power-up
-------------------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins.
The block captures even a short pulse and synchronizes it, so either
reset may be asserted at any time. Each one alone later in operation
behaves as the interface specification states (section Resets).

At power-up:

1. Bring up the supplies and start both clocks, with ``scan_mode`` and
   ``scan_en`` low.
2. Hold ``rst_n`` and ``presetn`` low with the clocks running, for at
   least the number of cycles of their own clock that the Resets section
   of the interface specification gives, so that the synchronizers fill
   with the reset level.
3. Release both, in either order.
4. Wait for ``nld_ready``, then send a complete node load whose last word
   has ``load_end`` set.
5. Send rays once ``ray_ready`` rises, and take intervals at ``ivl_*``.

``ray_ready`` stays low until the node load of step 4 has been written.
The same holds after every later core reset, because a core reset
invalidates the octree.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Side
     - Clock
   * - Rays in
     - ``ray_valid``, ``ray_ready``, ``ray_data``
     - West, centred on the spine
     - ``clk``
   * - Node load
     - ``nld_valid``, ``nld_ready``, ``nld_addr``, ``nld_data``
     - West, centred on the spine
     - ``clk``
   * - APB3
     - ``apb_*``
     - West
     - ``pclk``
   * - Clocks and resets
     - ``clk`` (southwest corner), ``rst_n``, ``pclk``, ``presetn``
     - West
     -
   * - Scan in
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - West
     - Shift period
   * - Intervals out
     - ``ivl_valid``, ``ivl_ready``, ``ivl_data``
     - East, centred on the spine
     - ``clk``
   * - Scan out
     - ``scan_out``
     - East
     - Shift period

Pins are on M4 and M6. The ray generator abuts the west edge and the
sampler sits across the east channel, which is what the port budgets
assume. The block routes signals on M1 to M7 and uses M8 and M9 for its
power mesh, so chip signals can't cross it and must route around.

Scan
----

The block has ten chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 7 run on ``clk`` through the partitions ``u_partition_0``, 4,
1, 5, 2, 6, 3 and 7 in that order and take a share of the top's ``clk``
flops between the columns, chain 8 holds the rest of the top's ``clk``
flops, and chain 9 the ``pclk`` flops.

- ``scan_mode`` high holds every clock gate open and lets ``rst_n`` and
  ``presetn`` reach the flops directly, so the tester controls the
  resets during test.
- ``scan_en`` high selects shift.
- Both are low in functional use.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, 900 MHz / 1 GHz
   * - 0 to 8
     - ``clk``
     - 5,310 to 5,332 / 5,310 to 5,330
   * - 9
     - ``pclk``
     - 351 / 351

These are release 1.6's chains. A pattern takes as many shift cycles as the
longest chain has flops (5,332 and 5,330). The chains hold 128 and 141
lockup latches (``scan_lockup_*``) where they pass from one clock leaf to
another with too little hold. Each is transparent while its clock is low,
so it adds no shift cycle. The order of
the flops and latches in each chain is in
``svot_cluster/svot_cluster_scan_chains.txt`` of the hand-off.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS. It is fed from bumps on a
50 um checkerboard at positions fixed to the die origin, listed in the
plan (section Power). The block's share of the IR drop runs from its bumps
to its cells. The drop above the bumps, in the package and the chip's own
distribution, is not part of it.

Hand-off views
--------------

``make handoff-900`` builds every view of both levels of the 900 MHz grade
from a clean checkout, after ``make signoff``, and gathers them in
``build/handoff/svot_cluster`` and ``build/handoff/svot_partition``, with a
SHA-256 list of the files (``MANIFEST.sha256``); ``make handoff`` does the
same for the 1 GHz grade, in ``build/handoff_1ghz``. Both sets are release
1.6's: the 900 MHz grade's layouts of ``build/g900`` and the sign-off runs of
``svot_partition-900`` and ``svot_cluster-900``, and the 1 GHz grade's of
``build/ghz`` and its ``*_1ghz`` runs (Release 1.6, below). Each Liberty corner is written in a session of its
own, from the mode's constraints without driving cells. The SDC files are
written by the timer after it has read the mode's own constraints on the
routed layout at SS: they source no helper, and each port budget keeps as
its reference pin the clock pin of the register that the budget was counted
from in that session.

The routed layouts go with the results of ``make signoff``, which must have
run on them before. Sign-off's power and ir checks run on the power virus,
the bench run ``+test=workload`` over the window given in the plan (section
Power virus), in mode ``func`` and at the corner that each configuration's
``[power]`` table sets. ``make handoff-files`` fails, and hands off
nothing, when one of these results is missing or empty, when a sign-off
report lists another DEF, GDS or partition view than the one handed off,
when the IR maps were drawn from other voltage tables, or when a run's
window, mode or corner is not its configuration's.

The ``.odb`` files are the router's own databases. Only the layout tool
named in ``tools/README.rst`` reads them, and OpenROAD can't, so any other
tool takes the DEF of the same stage.

In the table, ``LEVEL`` is ``svot_partition`` or ``svot_cluster`` and
``RAIL`` is ``VDD`` or ``VSS``. Paths are those in ``build/handoff``, made by
``make handoff-900``; the 1 GHz grade's set in ``build/handoff_1ghz`` holds the same
files, made by ``make handoff`` from ``build/ghz``, with the grade's own limits files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL/LEVEL.gds``
     - The merged layout; the top's holds its eight partitions and 96 SRAMs
     - ``make handoff``
   * - ``LEVEL/LEVEL.lef``
     - The abstract, with pins, obstructions on M1 to M9 and the supply
       pins
     - ``make handoff``
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - A timing model of the boundary, one file per corner
     - ``make handoff``
   * - ``LEVEL/LEVEL.v``
     - The final netlist with the scan chains stitched
     - ``make handoff``
   * - ``LEVEL/LEVEL.spef``
     - Parasitics extracted from the final layout
     - ``make handoff``
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of the ``func`` and ``shift`` modes
     - ``make handoff-files``, from the routed layout
   * - ``LEVEL/LEVEL.def``
     - The routed layout with its spare cells, the DEF that sign-off read
     - ``make signoff`` (``build/spares/partition/final.def``,
       ``build/eco2/final.def``)
   * - ``LEVEL/LEVEL_spares.csv``
     - Every spare cell and tie: instance, cell, group, place in um,
       orientation, tie net, a spare flop's clock and leaf net, and
       ``used`` (``yes`` for a cell or tie that a metal change has used)
     - ``make signoff``, spare cell check
   * - ``svot_cluster/svot_cluster_scan_chains.txt``
     - Each chain's flops, partitions and lockup latches in shift order
     - ``make signoff`` (``build/eco2/scan_chains.txt``)
   * - ``LEVEL/LEVEL.odb``
     - The router's database, written with that DEF
     - ``make signoff`` (``final.odb`` beside the DEF)
   * - ``LEVEL/LEVEL.limits.toml``
     - The level's locked limits
     - Committed (``signoff/``)
   * - ``LEVEL/LEVEL_RAIL.voltage.csv``
     - Sign-off's voltage at every cell supply pin under the virus load; at
       the top, each partition instance is one point near its centre
     - ``make signoff``, ir check
   * - ``LEVEL/LEVEL_RAIL_ir.png``
     - The IR map, with its colour scale in mV and in percent of the supply
       and the worst point marked; at the top, each partition's outline is
       filled with the top's drop at its point
     - ``make ir-maps``, run by ``make signoff``
   * - ``LEVEL/LEVEL_RAIL_ir.csv``
     - The worst point with its drop; at the top also each instance's drop
       and the combined drop of both levels (``item``, ``instance``,
       ``x_um``, ``y_um``, ``drop_mv``, ``drop_pct``)
     - ``make ir-maps``
   * - ``power.csv``
     - Power of each level, of the partition's macros, of the top's own
       cells and of each partition instance, with the workload, mode,
       corner and window of the run (``level``, ``part``, ``power_mw``,
       ``workload``, ``mode``, ``corner``, ``from_ns``, ``to_ns``)
     - ``make handoff-files``, from both sign-off reports
   * - ``power_settings.toml``
     - The ``[power]`` settings of both sign-off configurations and the
       files they include (window, corner and SRAM powers), taken out of the
       TOML files; the bumps' feed points are left to the bump table
     - ``make handoff-files``, from ``signoff/*.toml``
   * - ``svot_cluster/svot_cluster_bumps.csv``
     - Every bump of the top with its centre, net, feed layer, pad side and
       number of feed points (``bump``, ``x_um``, ``y_um``, ``net``,
       ``layer``, ``pad_um``, ``feed_points``)
     - ``make handoff-files``, by ``scripts/cluster_bumps.py`` on the routed
       top, checked against ``signoff/svot_cluster_bumps.toml``

Spare cells
-----------

From release 1.3 both levels hold groups of spare cells for a fix made in
metal alone. Each group holds two INVx1, an INVx3, a BUFx2, a BUFx4, two
NAND2xp5, two NOR2xp33, an AO21x1, an OA21x2, an XOR2xp5 and an AO22x1,
all RVT, and where a leaf of a clock lies within 15 um, two DFFHQNx1 flops
of that clock. Every spare input is tied low by a TIELOx1 of its own that
abuts the cell on its west side, within one global-route gcell. Outputs
are open, and unused spare flops are on no scan chain. The places are in
``LEVEL_spares.csv`` and in the plan (section Spare cells). Release 1.4
uses ten of the top's spares (see Release 1.4); every other spare is as
release 1.3 left it.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
   * - Partition
     - 19, each with two ``clk`` flops
     - The central channel between the node banks, both flanks, the band
       below the ray-state macros and the north corners
   * - Top
     - 41, with 70 ``clk`` and 10 ``pclk`` flops
     - The spine (16, two inside its full stretches at the scan pins of
       columns 1 and 2), each channel (5), the west margin (7, the
       ``pclk`` flops beside the register block) and the east margin (3)

A gate is used by cutting its tie wire at the input pin and joining the
input to the net it must take, and its output to the load it must drive.
A gate inserted in a wire cuts the load's pin off the old net. A spare
flop already has its clock: its D is cut from the tie and joined to the
new logic, and its QN drives the loads. A used flop joins the nearest
scan chain at a hop between two flops on its own leaf, with the group's
AO22x1 and an INVx1 as the scan mux in front of D and ``scan_en`` from
that hop's SE net. A flop left out of the chains is named to the scan
shift check, and the change states the faults it leaves uncovered.

The partition is hardened once, so a metal change to the partition
changes all eight instances together, and their spares with them. A fix
that only one instance needs must be made at the top.

Release 1.4
-----------

Release 1.4 adds ``STATUS`` bit 5, ``access_error``, a sticky record of
refused APB accesses for masters that have no ``PSLVERR`` input (interface
specification, Registers). It is a metal-only ECO of the top made with
spare cells: every cell of release 1.3, fill and decap included, keeps its
master, place and orientation, and the partition is release 1.3's.

- Chip integration. The LEF, the pins, the outline, the clock tree and the
  bumps are release 1.3's. Only the metal and via masks of the top change,
  around the west margin's groups wm3 and wm4 (the ECO document, doc/eco2.rst,
  and ``svot_cluster_spares.csv``, column ``used``). The Liberty views keep
  every pin and arc of release 1.3; the run record of release 1.4 gives the
  change in their values, which comes from the rerouted APB nets. Chain 9
  holds 351 flops, with the flag register between ``count_read[5][3]`` and
  ``count_read[2][3]``; the other chains are release 1.3's, and a pattern
  still takes 5,431 shift cycles.
- Software. A refused access (an address not listed, or a ``CTRL`` or
  ``SNAPSHOT`` write while the core is in reset) still completes with
  ``apb_pslverr`` and now also sets ``STATUS.access_error``. Any write to
  ``STATUS`` clears it, whatever the data, and the APB reset clears it; the
  core reset does not. Software that wrote ``STATUS`` before, which
  changed nothing, now clears the flag. Releases 1.0 to 1.3 read bit 5 as 0.
- Spares left. The top keeps 603 of its 613 spare cells unused: every
  group but wm3 and wm4 complete, wm3 with its INVx3, one INVx1, its
  XOR2xp5, both buffers, one ``pclk`` flop and both ``clk`` flops, and wm4
  with every cell but its AO21x1. The partition's 285 are all unused.


Release 1.6
-----------

Release 1.6 repairs three faults of the RTL in both grades and lays both out anew, on
the same outlines, pins, bumps and grids, so either grade takes the earlier one's place.

- Chip integration. The top's abstract has release 1.4's size (542.052 x 262.440 um),
  pins and pin places, and both grades' abstracts are equal at each level. Every view of
  both sets is new: GDS, LEF, Liberty, netlist, parasitics and the scan order. The
  900 MHz set now also comes from a layout with the 1 GHz grade's stages, so the two
  sets are laid out as one.
- APB reset. A ``presetn`` pulse between two rising ``pclk`` edges now closes the APB
  port before the next setup phase, so a transfer that the master starts right after it
  waits for the slave's reset. The first access after ``presetn`` rises completes with
  ``apb_pready`` at the 23rd rising ``pclk`` edge after the rise at the latest (26th for
  a ``CTRL`` or ``SNAPSHOT`` write), and ``STATUS`` in it reads the core's state.
- Scan. ``scan_en`` is timed in ``shift`` to the scan flops of both clocks, from the
  4.5 ns budget of each; its paths to the other clock's flops are timed with the two
  shift clocks' edges aligned, with more than 4.3 ns of setup to spare. The chains are
  stitched anew: the longest holds 5,332 flops (900 MHz) and 5,330 (1 GHz), with 128 and
  141 lockup latches; the order is in ``svot_cluster_scan_chains.txt`` of each set.
- Power. A partition takes 22.90 mW (900 MHz) and 25.58 mW (1 GHz) at the workload (FF),
  and the cluster 189.22 and 211.46 mW (TT). The IR drop of both levels together is
  1.479% (VDD) and 1.637% (VSS) at worst, against 2.4%.
- Spares. Both levels carry spare groups at the places of the plan (285 cells in the
  partition, 613 at the top), all unused; group n2 of the partition and s06 of the top
  stand a few um from release 1.3's places.

Release 1.5, the 1 GHz grade
----------------------------

Release 1.5 is a second speed grade of the cluster: ``clk`` at 1.000 ns at the same slow
corner, built anew from release 1.4's RTL for the chip's faster bin. It takes the 900 MHz
grade's place on the chip unchanged, so either grade can be placed there.

- Chip integration. The top's abstract has release 1.4's size (542.052 x 262.440 um),
  pins and pin places, and the partition's abstract release 1.3's, as the grade's targets
  compare them; the bumps, the power grid and the layers are the 900 MHz grade's. The
  grade's hand-off set is in ``build/handoff_1ghz`` (``make handoff``), laid out as the
  900 MHz set, with the grade's limits files (``*_1ghz.limits.toml``) and constraints.
- Timing. The neighbours' port budgets keep their absolute figures (rays 390 ps, node
  load 500 ps and APB 4.5 ns in, intervals 555 ps out), counted from the mean clock
  arrival at the port registers as before. The clock's insertion is 525.3 ps and the skew
  over the cluster 45.9 ps at SS. The Liberty views of both levels are the grade's own
  and must not be mixed with the 900 MHz grade's.
- Power. A partition takes 25.74 mW at the workload (FF) and the cluster 212.72 mW (TT),
  13% more than at 900 MHz, with each SRAM at its 1 GHz estimate. The IR drop of both
  levels together is 1.774% on VDD and 1.842% on VSS at the power virus, against 2.4%.
- Scan. The chains are stitched anew: chains 0 to 8 hold 5,312 to 5,331 flops and chain
  9 351, with 130 lockup latches; a pattern takes 5,331 shift cycles. The order is in
  ``svot_cluster_scan_chains.txt`` of the grade's set.
- Spares. Both levels carry the 900 MHz grade's spare groups at the same places (285
  cells in the partition, 613 at the top), all unused.
- Sign-off. Both levels end SIGNOFF PASS with the release bars in release 1.5's release
  run, on release 1.4's bench with its APB monitor corrected (design review, G5). The
  design is unchanged by the correction. The same fault is latent in release 1.4's bench,
  whose runs pass at 1.111 ns, so the 900 MHz grade's sign-off stands as released.
