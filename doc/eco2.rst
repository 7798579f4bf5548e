ECO 2: access error flag
========================

Release 1.4 adds ``STATUS`` bit 5, ``access_error``, to release 1.3's routed top as a
metal-only ECO made with release 1.3's spare cells. Every cell of release 1.3 keeps its
master, place and orientation, fill and decap included, so only metal and via masks
change. The partition is release 1.3's, untouched. The flag itself is specified in the
interface document (Registers, Access error flag).

Design change
-------------

The RTL change (``eco/rtl2.patch``) and the bench change (``eco/tb2.patch``) are applied
after release 1.2's patches to copies of the frozen sources in the build folder (``make
eco2-sources``). The RTL adds one register, ``u_registers.access_error`` on ``pclk``,
with the APB reset as a synchronous clear:

.. code-block:: text

   status_write  = start & pwrite & (word == STATUS)
   access_error' = !apb_rst_n ? 0 : (pready & pslverr) ? 1 : status_write ? 0 : access_error
   read_value[5] = (word == STATUS) & access_error

A set needs ``apb_pready`` high and a clear needs ``start``, which needs ``apb_pready``
low, so the order of the two branches does not matter.

Equations on existing nets
--------------------------

The netlist change is written by hand as equations of nets that release 1.3's layout
already has, and mapped onto the spare mix. The patched RTL is synthesized as the whole
top, as for release 1.2, only as the reference for equivalence; the mapping does not come
from it. The register block's scan flops have only ``QN``, so most taps are inverted
values, and synthesis left exactly the terms that the change needs:

.. list-table::
   :header-rows: 1

   * - Tap
     - Carries
     - Driven by
   * - ``_10041_``
     - ``!(start & apb_rst_n)``, where ``start`` is ``apb_psel``, the APB
       port enable (the three stages of the APB reset synchronizer),
       ``!waiting`` and ``!apb_pready``
     - the NAND2 that gates the slave's load of ``apb_prdata``
   * - ``_10028_``
     - ``!(apb_paddr[11:2] == STATUS)``
     - the inverter of the read decode of ``STATUS``
   * - ``net2494``
     - ``apb_pwrite``
     - its input buffer
   * - ``net2766``, ``net2767``
     - ``apb_pready``, ``apb_pslverr``
     - the inverters ahead of their output buffers
   * - ``_09835_``
     - ``apb_rst_n``
     - the inverter of the APB reset leaf, as the slave's own reset reads it
   * - ``u_registers.eco_west_prdata_new[5]``
     - ``apb_prdata[5]``'s next state
     - release 1.2's read gate
   * - ``net4222``, ``_00068_``
     - ``scan_en`` and the scan data of the chosen hop
     - the ``scan_en`` tree; ``count_read[5][3]``'s ``QN``

The flag register is a ``DFFHQNx1``, so the flag arrives inverted as ``flag_n``. With
``S = start & apb_rst_n & (word == STATUS)`` and ``W = apb_pwrite``:

.. code-block:: text

   S             = NOR2(_10041_, _10028_)
   keep_n        = S & W | flag_n                 (AO21)    = !(flag & !clear)
   set_n         = NAND2(pready, pslverr)
   set_or_keep   = NAND2(set_n, keep_n)                     = set | flag & !clear
   flag_next     = (set_or_keep | 0) & apb_rst_n  (OA21, A2 tied)
   flag_d        = scan_en & chain_in | !scan_en & flag_next   (AO22 and INVx1)
   read_flag     = NOR2(W, flag_n)                          = !W & flag
   prdata5_next  = S & read_flag | prdata5_old    (AO21)

``S`` carries ``apb_rst_n``, so a read in the APB reset loads 0 as before, and the clear
term needs no reset of its own, since the reset wins in ``flag_next``. The inversion of
``QN`` is taken up by the AO21 of ``keep_n`` (its ``B`` input wants ``!flag``) and by the
NOR2 of ``read_flag``; no inverter is spent on it.

Mapping onto spares
-------------------

The list that the stage reads is ``flow/eco2/connections.txt``: one line a tapped net,
one line a pin and its new net. Nine of the ten cells are group wm3's at (8, 131.2) um,
beside the register block, whose cells that the change joins lie 1.5 to 11 um from the
group. wm3's only AO21 makes ``keep_n``, so the read term's AO21 is wm4's at (8, 160) um,
the nearer neighbour to ``apb_prdata[5]`` at (1.6, 135.3) um and to release 1.2's read
gate at (2.7, 135.5) um, both about 25 um away.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output net
   * - ``spare_wm3_nor2_0``
     - ``_10041_``, ``_10028_``
     - ``eco2_status_start``
   * - ``spare_wm3_ao21_0``
     - ``eco2_status_start``, ``net2494``, ``eco2_flag_n``
     - ``eco2_keep_n``
   * - ``spare_wm3_nand2_0``
     - ``net2766``, ``net2767``
     - ``eco2_set_n``
   * - ``spare_wm3_nand2_1``
     - ``eco2_set_n``, ``eco2_keep_n``
     - ``eco2_set_or_keep``
   * - ``spare_wm3_oa21_0``
     - ``eco2_set_or_keep``, tie (A2), ``_09835_``
     - ``eco2_flag_next``
   * - ``spare_wm3_inv_1``
     - ``net4222``
     - ``eco2_scan_en_n``
   * - ``spare_wm3_ao22_0``
     - ``net4222``, ``_00068_``, ``eco2_scan_en_n``, ``eco2_flag_next``
     - ``eco2_flag_d``
   * - ``spare_wm3_pclk_flop_2``
     - ``eco2_flag_d`` (clock on ``clknet_leaf_12_pclk`` since release 1.3)
     - ``eco2_flag_n``
   * - ``spare_wm3_nor2_1``
     - ``net2494``, ``eco2_flag_n``
     - ``eco2_read_flag``
   * - ``spare_wm4_ao21_0``
     - ``eco2_status_start``, ``eco2_read_flag``, ``u_registers.eco_west_prdata_new[5]``
     - ``eco2_prdata5_d``

Two existing pins move: ``D`` of ``u_registers.apb_prdata[5]`` to ``eco2_prdata5_d``, and
``SI`` of ``u_registers.count_read[2][3]`` to ``eco2_flag_n``. Ten spares are used, nine
of their ties lose every load, and the OA21's tie keeps its ``A2``. By kind: two NAND2xp5,
two NOR2xp33, two AO21x1, one OA21x2, one AO22x1, one INVx1 and one DFFHQNx1, nine in wm3
and one in wm4, both groups of the west margin. Spare buffers of wm3 and wm4 stay free for
hold padding.

.. figure:: images/eco2_used_groups.png
   :width: 240

   The west margin of release 1.4's top from wm3 to wm4 (``runs/eco-2-2.rst``). The spares
   that the connection list uses, the nets that it creates and the nets that it taps are
   highlighted, each in a colour of its own, and other wires are left out.

Scan hop
--------

The flag register joins chain 9 (``pclk``) between ``count_read[5][3]`` and
``count_read[2][3]``, members 181 and 182 of 350. Both and the spare flop hang on
``clknet_leaf_12_pclk`` (registers' worst hold slack 23.9 ps at FF in both modes in release
1.3), and they lie within 2.8 um of the flop, so the new hops have the timing of the hop
they replace and need no lockup latch. In shift mode the AO22 passes ``count_read[5][3]``'s
``QN`` to the flop's ``D``, whose ``QN`` then feeds ``count_read[2][3]``'s ``SI``. The chain
grows to 351 flops and gains one inversion; release 1.4's chain list is release 1.3's with
``spare_wm3_pclk_flop_2`` inserted there. In functional mode ``scan_en`` is 0 and the AO22
passes ``flag_next``.

Timing of the new paths
-----------------------

All new paths are on ``pclk`` (10 ns). At the global route's estimate, before the mapping
was fixed (``make eco2-global``, functional mode), setup slack was over 4.5 ns everywhere
and hold at FF +50.3 ps into the flag register's ``D``, +60.9 ps into ``apb_prdata[5]``'s
``D`` and +43.7 ps into ``count_read[2][3]``'s ``SI``. The tightest existing APB hold path,
about +7 ps into the ``CTRL`` hold register, starts on the same buffered inputs, but the
new paths cross two to four gates and 2 to 30 um of wire, so no padding was needed.

The stage rewires every tapped net whole, so the existing paths through them are timed as
well. ``make check-targets-eco2`` times every load of every tapped and new net on release
1.3's and release 1.4's extracted layouts, in both modes (``flow/eco2/new_paths.tcl``),
and fails on a negative slack or on a tapped path that loses more than 2 ps of hold.
Sign-off's slack check covers every path of both modes; the figures are in the run record.

Stage
-----

``flow/eco2/stage.tcl`` (``make eco2-stage``), on release 1.3's routed database:

1. Reads the connection list, checks that every tapped net, instance and pin exists and
   that every new net is new, and locks every cell.
2. Lifts dont_touch from the cells and nets that the list rewires (release 1.2's repair
   rounds left it on many), makes the edits, and sets it again.
3. Starts an incremental global route around the designed clock nets, removes the wires
   of every changed net and cut tie, and ends it. The cut ties keep their nets without
   wire, so the netlist keeps the ties.
4. Reports the new paths on the global route's estimate, then routes in detail, counts the
   router's violations and the nets that it moved, and checks that no cell moved, changed
   or went.
5. Writes the database, DEF and netlist, and extracts as sign-off does.

The GDS is written without time stamps (``make eco2-gds``), and the top's views again from
the new layout (``make eco2-views``).

Checks and sign-off
-------------------

The sign-off configuration is ``signoff/svot_cluster_eco2.toml`` (``svot_cluster-eco2``),
on the patched RTL and bench, with the patched RTL's synthesis as ``files.synth`` and
release 1.3's partition and its run of ``svot_partition-spares``. Its ``[frozen]`` item
starts on release 1.3's routed DEF and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, with no ``except``. The own checks
(``make checks-eco2``) learn the change:

- The scan shift check follows chain 9 through the AO22 into the spare flop and on to
  ``count_read[2][3]``, with release 1.3's chain list plus the flop
  (``scripts/eco_chain_list.py`` inserts it from the connection list).
- The spare check reads the connection list, checks each listed pin against the DEF,
  reports the used cells and cut ties, fails on a spare rewired that the list does not
  name, marks the hand-off's spare list with ``used``, and gives the 30 um reach over the
  unused spares as a figure.
- The targets (``scripts/eco2_targets.py``) hold release 1.4 to release 1.3's figures:
  no cell added, removed, resized or moved; timing on ``clk`` paths within 2 ps; the
  designed clock nets' wire within 1%, skew and insertion within 2 ps and the partition
  pins' skew not above 5.6 ps; every chain but chain 9 unchanged; IR drop at the top and
  combined within 0.01 percentage points; no new overflow edge, no router violation and at
  most 30 minutes for the stage; the top's LEF equal to release 1.3's and its Liberty with
  the same pins and arcs, the count of changed value tables recorded.

