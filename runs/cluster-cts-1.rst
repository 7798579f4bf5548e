Top clock tree, run 1
=====================

The top was taken from its placed database to a clock tree built to the
plan. ``clk`` enters at the southwest corner, and a trunk of BUFx16f
buffers (SLVT, at most 70 um apart) runs north up the west margin and east
along the spine to the split between columns 1 and 2. Two H-tree levels of
the same buffer reach one tap per column, in the spine halfway between the
clock pins of ``u_partition_k`` and ``u_partition_k+4``. Every buffer is
placed by the stage script from the partitions' placed outlines and clock
pins. Each tap drives the two partition pins and the root of the column's
local tree, and only the local nets were given to the tree builder. The
partition was read from its routed views.

We built the local trees in two passes. The first pass builds the 72
gated branches of the merge FIFOs and the port registers, and the second
pass builds the local nets. The second pass then balances the local nets
with the delay behind each clock gate already in place. With both passes
in one call the gated branches were not balanced. A column's local tree
is padded ahead of its root until its registers arrive at the mean of the
partition registers beside them. That mean is the partition pin arrival
plus the middle of ``min_clock_tree_path`` and ``max_clock_tree_path`` from
the partition's slow Liberty view (154 to 194 ps). A padding buffer stays
only if it brings the column closer, and one buffer went in (column 2).

Figures at the stage, on placement estimates. Latencies are latest rising
arrivals, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion to the eight partition pins
     - 316.0 to 317.6 ps
     - 222.9 to 224.2 ps
   * - Spread of the partition pins
     - 1.6 ps
     - 1.4 ps
   * - Top registers, mean by column 0 to 3
     - 482, 496, 499, 491 ps
     - 325, 334, 334, 330 ps
   * - Cluster, all sinks (partition registers from the view)
     - 470 to 512 ps, skew 41 ps
     - 317 to 352 ps, skew 34 ps
   * - ``pclk`` tree
     - 72.5 to 75.0 ps
     - 42.8 to 46.1 ps

The trunk comes in under the 340 ps budget to the partition pins, and
we did not pad it up to the budget. The largest insertion is then 512 ps
against 595 ps.

Hold was repaired at both corners with a 10 ps margin (2,127 cells). Most
of them sit behind the ray, node-load and interval ports, whose budgets
count from the mean arrival. With 5% OCV and no common path credit
between the reference pin and the capture register, each of these inputs
needs about 55 ps of padding at FF::

   Startpoint: ray_data[0] (input port clocked by clk)
   Endpoint: u_ray_distributor.u_skid_data.q[0]$_DFF_P_
   ...        -54.5   slack (VIOLATED)

A separate session then repaired hold in ``shift`` (86 cells), where the
resets are timed from the pins as inputs. This cured the removal misses at
the reset synchronizers' capture flops. Constraints of two modes can't be
swapped within one session, so the shift repair could not run inside the
tree stage.

Scan enable
-----------

The first sign-off slack run missed setup in ``func`` by 123 ps from
``scan_en`` to ``u_partition_7/scan_en``. The port's budget counts from the
top's mean arrival (340 ps at sign-off). The partition's setup for
``scan_en`` is 263 ps after its own clock pin. This leaves about 134 ps for
the 511 um from the west pin to the last column, and the placer's chain of
nine BUFx12f took 248 ps. The stage now removes that chain and places a
trunk of its own along the spine. It has one BUFx16f at the pin and one at
each column's ``scan_en`` pins, at most 135 um apart, and its buffers and
nets are kept from repair. The top has no scan flops of its own yet, so the
trunk has only the eight partition pins as loads.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to ``u_partition_7``, sign-off SS
     - Placer's chain
     - Own trunk
   * - Buffers
     - 9
     - 5
   * - Pin to partition pin
     - 248 ps
     - 109 ps (to ``u_partition_3``)
   * - Setup slack
     - -123 ps
     - +17.3 ps

The router's own estimates read this trunk far slower than sign-off does
(44 ps a stage at the stage, -281 ps on the path), so we judged it by
sign-off alone. After the tree the worst path with ``scan_en`` held low
was a 32-bit counter in ``cluster_registers`` (-121 ps), and repair closed
it at global route.

Not checked here: the partition's own skew inside the views, which the
flat clock report of the routed top covers (see ``cluster-route-1.rst``).
