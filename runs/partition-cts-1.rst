Partition clock tree, run 1
===========================

The tree of ``clk`` was built on the placed partition (4,987 sinks: 979
registers on the free-running clock, 36 clock gates with their registers,
and 20 SRAM clock pins on 12 macros), then the SDC was read again with
``::clock_tree_built`` set, and setup and hold were repaired at the slow and
the fast corner with a 10 ps hold margin. Figures are placement estimates.

We first took the SRAM clock pins off the clock net before the tree and hung
each on the nearest register leaf afterwards. The SRAMs came out 60 to 80 ps
after the registers, because each macro pin loads its leaf with 25 fF::

   network latency u_restart_stack.slices[0].u_slice.u_macro/rclk   328.7
   [INFO RSZ-0032] Inserted 2907 hold buffers.

A second try gave each SRAM a buffer of its own, fed from the net above the
nearest leaf. The nearest leaf lay behind a clock gate for several SRAMs, so
that try would have gated a free-running SRAM clock. The script now only
follows buffers from the clock port when it looks for a leaf, and with a
BUFx12 the SRAMs were still 40 to 80 ps late (3,468 hold buffers).

The fix puts the buffer in before the tree, next to the SRAM's clock pins and
fed from the clock port. The tree builder takes it like a clock gate and
balances its branch, buffer delay and macro load included, against the
registers. With LVT tree buffers the insertion was 246 to 271 ps, over the
215 ps budget, so the tree moved to SLVT buffers (about 400 cells, well
inside the SLVT share).

.. list-table::
   :header-rows: 1

   * - Variant
     - Insertion at SS (tree builder)
     - SRAM pins (late, derated)
     - Hold buffers
     - WNS
   * - SRAM pins on the nearest leaf
     - 232 to 251 ps
     - up to 329 ps
     - 2,907
     - +32.4 ps
   * - own buffer before the tree, LVT tree
     - 246 to 271 ps
     - 262 to 283 ps
     - 2,063
     - +24.5 ps
   * - own buffer before the tree, SLVT tree
     - 195 to 222 ps
     - 205 to 230 ps
     - 2,168
     - +30.5 ps

The tree builder reports 27.5 ps of planned skew and 59.2 ps between
registers by the timer with the 5% derates. ``scan_en`` reaches its 4,987
scan flops through a buffer tree of eight levels from placement repair.
Skew and insertion at the SRAM pins were read from the router's own reports,
not from the project's flat clock scripts, which were not run here.
