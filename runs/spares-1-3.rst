Spares 3: a metal-only trial at each level
==========================================

``make spares-trial`` (``flow/spares/trial.tcl``, 4 threads) wired one group of release
1.3's spares at each level into a nearby net of the function, on copies of the routed
databases in ``build/spares_trial``. Every instance stays locked, no cell is created,
removed, moved or resized, and no fill is touched; only connections change, and the
changed nets are routed by an incremental global and detailed route (at the top around
the designed clock nets). The function changes, so the trial is not released. Its
configurations ``signoff/svot_partition_trial.toml`` and ``signoff/svot_cluster_trial.toml``
start on release 1.3's routed DEFs and keep ``base_layers``, ``ports``, ``pins`` and
``outline`` with no except.

The edit
--------

The function net is picked by query: the one whose driver and one load lie nearest a
spare buffer of the group, 3 um at most each way, leaving out clock, scan and port nets.

.. list-table::
   :header-rows: 1

   * - 
     - Partition, group m2 (central channel)
     - Top, group s06 (inside the spine's full stretch at column 1)
   * - Gate inserted in a wire
     - ``spare_m2_buf_0`` into ``_07972_``, between ``_19258_/Y`` and ``_19265_/A2``
     - ``spare_s06_buf_1`` into ``net3328``, between ``rebuffer3328/Y`` and
       ``_24488_/C1``
   * - Spare flop used
     - ``spare_m2_clk_flop_0``: D from the buffer, QN into ``spare_m2_nand2_0/A``
     - ``spare_s06_clk_flop_0``: D from the buffer, QN into ``spare_s06_nand2_0/A``
   * - Tie wires cut
     - ``spare_m2_tie_4``, ``spare_m2_tie_0``, and A of the NAND2 off ``tie_9``
     - ``spare_s06_tie_8``, ``spare_s06_tie_0``, and A of the NAND2 off ``tie_9``

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - Partition
     - Top
   * - ``signoff run --only frozen``
     - PASS, 4 of 4; nets_rerouted 9, no cell added, removed, resized or moved
     - PASS, 4 of 4; nets_rerouted 35, the same
   * - ``signoff run --only routing``
     - PASS, 0 of 21,043 nets open, no short
     - PASS, 0 of 28,293 nets open, no short
   * - Gcell edges over capacity (release 1.3's own)
     - 0 (0)
     - 10 (12), none new
   * - Router markers, first pass and end
     - 2 and 0
     - 22 and 0
   * - Other nets the router moved
     - 3, within x = 59.3 to 60.6 um
     - 29, all in the spine within x = 231 to 260 um
   * - Run time
     - 4 s
     - 5 s

The rerouted nets are the 4 edited ones, the 2 tie nets that lost their load and the
router's own. At the top ``net3328`` went from 30.0 to 31.7 um and took 5.6 um of M5, so
the full stretch was crossed on a vertical layer as the plan expects for s06, and the
new nets are 1.6 and 0.65 um long. No designed clock net changed.

Pin access and ties: the router gave no access warning on any spare pin, and its first
pass markers lay on M2 and above and were gone after one more pass. OpenROAD's pin
access, run apart on both trial DEFs, found an access point on every standard-cell pin
(81,296 in the partition, 97,444 at the top), every spare input joined by the trial and
every tie output among them. A cut tie keeps its output on its own net, with no wire and
no load, and the routing check finds nothing open there.

A bad edit was run once: the same trial with ``spare_m2_inv_1`` swapped for an INVxp67 of
the same footprint (``make spares-trial-resized``) failed the frozen check as it must:

::

    FAIL  frozen       3 of 4 items passed, 37 s
            fail base_layers: 2 changes: spare_m2_inv_1 (INVx1_ASAP7_75t_R gone from
              59.13 51.03 MX), spare_m2_inv_1 (INVxp67_ASAP7_75t_R new at 59.13 51.03 MX)

Failed attempts
---------------

- The first pick of the net sorted by name before distance and took a scan flop's
  output 4.1 um away; it now sorts by distance.
- The first partition run read no Liberty or SDC, and the global route ran without
  timing (GRT-0300); it now reads both as the stage does.
- At the top the first edit stopped at ``ODB-0370``: release 1.2's ECO rounds leave
  dont_touch on 35,195 of the top's instances and 16 nets. The trial lifts the flag only
  from what it rewires and sets it again after.
- The first trial deleted the two bared tie nets. The frozen check then counted
  ``cells_removed 2``, because its netlist view leaves out a cell with no connected pin;
  the ties now keep their nets without wire.

Not run on the trial layouts: timing, scan, extraction and the function, since the trial
is not released. The places of the router's first-pass markers were not recovered.
