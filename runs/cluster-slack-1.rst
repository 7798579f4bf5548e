Top sign-off slack, runs 1 and 2
================================

Between layouts we run sign-off with ``--only slack,electrical`` on a
scratch copy of the top's configuration (``make cluster-slack``). The copy
adds a ``[[macro]]`` entry for ``svot_partition``, with the LEF, GDS and
Liberty (slow, typical, fast) of its routed views. It also adds the bump
feed points from ``scripts/cluster_bumps.py`` as ``[power]`` sources. The
partition is timed through its Liberty views, not flat.

Run 1, on the first routed top, failed both groups::

   fail port_buffers: 47 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   fail setup/func/SS: -0.12261 ns (at least 0), scan_en to u_partition_7/scan_en
   fail removal/shift/SS: -0.074638 ns (at least 0), rst_n to u_core_reset.capture_n$_DFF_PN0_/RESETN
   fail hold/shift/FF: -0.007031 ns (at least 0), presetn to u_apb_reset_tree.trunk_rst_n$_DFF_P_/D

The causes and fixes were these:

- The APB and some other ports had no buffer, because placement never
  buffered the ports. Placement now runs ``buffer_ports`` ahead of its
  repair.
- The ``scan_en`` path was too slow. The placer's chain was replaced by a
  trunk of five buffers along the spine (``cluster-cts-1.rst``).
- Removal and hold failed in ``shift``. In that mode the constraints time
  ``rst_n`` and ``presetn`` from the pins, and the flow had repaired hold
  in ``func`` only. The clock-tree stage now repairs hold in ``shift`` as
  well, in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - electrical
     - FAIL (port_buffers)
     - PASS, 13 of 13
   * - slack
     - FAIL, 39 of 45
     - PASS, 45 of 45
   * - Worst setup
     - -122.6 ps (``scan_en``, func SS)
     - +17.3 ps (``scan_en`` to ``u_partition_3``, func SS)
   * - Worst hold
     - -74.6 ps (removal, shift SS)
     - +7.3 ps (func FF, down-bus column register to its delivery register)

The worst hold at the other corners in run 2 was +29.2 ps (func SS) and
+18.7 ps (func TT), and in shift it was +10.7 ps at FF. Only slack and
electrical were run. DRC, LVS, IR, the power grid, routing and levels were
not run on the top, and no whole sign-off of the top was started.
