ECO 2, run 2: the reviewed stage in the working build
=====================================================

``make eco2-stage`` ran release 1.4's stage with the reviewed mapping (``flow/eco2/``,
8 threads) on release 1.3's routed top, rebuilt byte for byte on this machine first
(``make check-rebuilt-eco2``, GDS included). A whole sign-off run of ``svot_cluster-eco2``
followed on release 1.3's partition and its own run of ``svot_partition-spares``, then the
own checks and targets of release 1.4.

The edit and the route
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 10: nine of wm3 (two NAND2xp5, two NOR2xp33, the AO21x1, the OA21x2, the AO22x1, an
       INVx1 and ``spare_wm3_pclk_flop_2``) and wm4's AO21x1
   * - Pins moved, nets created
     - 34, 10 (``eco2_*``)
   * - Tie nets cut (left without load or wire)
     - 9; the OA21's tie keeps its ``A2``
   * - Existing nets rerouted whole (the taps, the OA21's tie and the hop's old scan net)
     - 10
   * - Other nets the router moved
     - 2 (``net2149``, a reset buffer's net, and ``net2706``, behind ``ray_data[77]``'s
       input buffer), both in the west margin within 15 um of wm3
   * - dont_touch lifted and set again
     - 2 objects
   * - Gcell edges over capacity
     - 10, all on the spine near x = 370 um; release 1.3 lists 12 there, none new
   * - Router violations
     - 0
   * - Stage time, routed database to extracted layout
     - 20 s (global route 1.0 s, detailed route 1.0 s); ``make eco2-repeat`` gave the
       same database, DEF and netlist, and the same SPEF but for its date line

Sign-off's frozen check with ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` and no ``except``: 6 of 6 items passed, 0 cells added,
removed, resized or moved, 31 nets rerouted (the 20 edited nets, new ones included, the 9
cut ties and the 2 that the router moved).

Timing of the new and tapped paths
----------------------------------

``flow/eco2/new_paths.tcl`` times every load of every tapped and new net on the extracted
layouts of release 1.3 and 1.4 (make ``check-targets-eco2``):

.. list-table::
   :header-rows: 1

   * - Mode
     - New paths, worst setup (SS) / hold (FF)
     - Tapped paths, worst setup / hold
     - Largest hold loss on a tapped path
   * - func
     - +4,594.3 ps into ``apb_prdata[5]`` / +25.9 ps into ``count_read[2][3]/SI``
     - +4,594.3 ps / +44.6 ps into the flag register's ``D``
     - 0.0 ps (every tapped hold path kept or gained slack)
   * - shift
     - the same / +25.9 ps
     - the same / +39.3 ps (the scan leg of the AO22)
     - 0.0 ps

Rerouting the taps whole moved hold the safe way: ``apb_pwrite``'s loads gained 4.3 to
4.5 ps, ``apb_pslverr``'s 6.0 ps. Setup lost up to 87.1 ps on paths with about 4.9 ns to
spare. The ``SI`` hop from the flag register's ``QN`` has 25.9 ps of hold at FF against
25.7 ps before on the hop it replaced.

Sign-off
--------

The first whole run of ``svot_cluster-eco2`` (8 threads) passed 30 checks and failed only
``record``: runs/signoff.csv had no row for the new configuration. A second whole run with
``--record`` wrote them. Figures: setup +37.8 ps (func, SS), hold +7.3 ps (both modes,
FF), flat timing +20.0 / +7.3 ps, insertion 537.1 ps, skew 58.7 ps, partition pins 5.6 ps,
designed clock nets' wire 0.0% growth, IR drop 1.001% / 1.036% at the top and 1.546% /
1.451% combined, power 188.258 mW, all as release 1.3. Equivalence with the patched RTL's
synthesis and the comparison with the patched RTL passed; the bench passed on the final
netlist (gatesim); mutants 29 of 30 and 18 of 20.

The views
---------

The top's LEF is release 1.3's byte for byte, and its Liberty has the same 435 pins and
816 arcs at every corner. Sampled at 20 ps and 5.76 fF, 51 of 2,172 tables moved by more
than 0.5 ps at SS: clock to output of ``apb_pready`` and ``apb_pslverr`` +13 to +18 ps
(their nets now also feed the NAND2 of wm3), setup of ``apb_paddr``, ``apb_pwrite`` and
``apb_psel`` up to +59.6 ps (the new paths through wm4 against the 4.5 ns budget), hold of
``apb_pwrite`` +3.9 ps (rise) and -8.5 ps (fall), ``pclk``'s minimum period +8.4 ps, and
``ray_data[23]``, ``[75]``, ``[77]`` and ``[156]`` by at most 1.0 ps after the router moved
``net2706``. At FF the largest changes are +30.0 ps (setup of ``apb_pwrite``) and +7.0 ps
(hold of ``apb_pwrite``, rise).

.. image:: ../doc/images/eco2_used_groups.png

The west margin from y = 122 to 166 um: the used spares in wm3 (at the spine) and wm4
(north), the new nets and the tapped nets highlighted; other wires are hidden.

Not run here: sign-off with the release bars (run 3 is the release run), and the
earlier configurations, whose layouts were rebuilt byte for byte.
