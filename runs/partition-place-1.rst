Partition placement, run 1
==========================

The partition was synthesized, floorplanned from its measured area at 54%
utilization, given its power grid, swapped to scan flops and stitched into
eight chains by location, and placed timing-driven.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die / core
     - 120.528 x 120.960 um / 116.208 x 116.640 um
   * - Utilization (cells, taps, macros and the hold reserve over the core)
     - 54.2%
   * - Scan chains
     - 8 chains of 623 to 624 flops
   * - WNS / TNS at SS
     - +28.5 ps / 0
   * - Worst hold, ideal clocks
     - -8.6 ps (repaired after the clock tree)
   * - SLVT share
     - 5.3% (928 of 17,662 placed cells)

The worst path runs from the ray-state register into the SLAB_A midpoint sum
(a 28-bit ripple of majority cells, 21 stages), at +28.5 ps::

   Startpoint: u_ray_state_store.slab_state[1]$_DFF_P_
   Endpoint: u_slab_test.work[18]$_DFF_P_
   ... 904.6 v _21425_/Y (MAJx2_ASAP7_75t_L)

The next are the SLAB_B leaf decision (+33.2 ps) and two multiplier stages in
``ray_setup`` (+41 to +51 ps). No RTL change was needed for the placement
target of -56 ps. A trial global route outside the flow used 21.8% of the
tracks with 3 overflowed edges, which the routing stage must clear.

The placed netlist with its scan chains was proved equal to the RTL with
``scan_en`` held at 0.
