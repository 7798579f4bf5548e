Spine congestion, run 2
=======================

This run reads the cause of the busy cut of ``cluster-spine-1.rst`` (27.8%
free at the middle of column 1) and counts the spine again once the top's
own scan chains were in. Wires were classified by net at the global route of
the top without scan (``make cluster-spine`` on the flow of commit
``43e225f`` with placement reading the floorplan database), and the chain
crossings were counted on the routed top of commit ``691ab83`` against its
``scan_chains.txt``.

Wires at the middle of column 1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - M4 and M6 wires
     - M2 wires
   * - Down-bus passing through
     - 119
     - 63
   * - Merge hop 0 to hop 1
     - 51
     - 41
   * - Clock, mostly hop 1's gated FIFO clocks
     - 50
     - 22
   * - Partition event and credit pins to the port registers
     - 24
     - 32
   * - Port registers to hop 1's FIFOs
     - 19
     - 12
   * - Hop 1's own wiring
     - 15
     - 30
   * - Event registers
     - 12
     - 9
   * - Events and credits going west
     - 6
     - 3
   * - Scan
     - 5
     - 8
   * - Reset
     - 2
     - 6

About 110 of the 304 tracks were hop 1's local wiring. Hop 1 (about 1,200
cells, three FIFOs of four 88-bit entries) spread from 180 to 280 um, across
the column's tap at 208.9 um. The events took 72 wires instead of the plan's
12, because the RTL sent each partition's three running sums to the west
margin instead of adding them column by column as the plan says.

With the top's scan
-------------------

Chain 8 runs through the top's 7,989 clk flops one clock gate at a time,
ordered on a quick placement. On the final placement it crosses the seven
cuts 21, 33, 41, 39, 25, 33 and 15 times, against the plan's 16 scan wires
per cut for all chains. With it, the busiest cut has 370 of 421 tracks used
(12.1% free), with no overflow and no router violations.

Fences that keep each hop and its port registers east of the tap gave 39.9%
free at every cut without scan, and 31.4% with scan but 115 tracks of global
overflow, because the chain no longer followed the placement.

Fixes
-----

- The event sums are added column by column in the RTL, as the plan says,
  which leaves 12 wires at each cut (an RTL change after the freeze, for
  this report).
- Chains 8 and 9 are to run west to east across the spine, once per cut.
- Hop fences as above.

The count after these fixes stands in the next run record; until then the
spine and the scan wire budget are open in ``signoff/pending``.
