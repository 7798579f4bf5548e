Spine congestion, run 1
=======================

This run covers design-review finding R10, which asks whether the spine
keeps 30% of its M4 and M6 tracks free once the down-bus, a merge hop, the
scan wires, credits and events cross it. The plan counts 295 wires
against 425 tracks at the channel between columns 0 and 1. We counted the
final global route of ``cluster-route-1.rst`` (no overflow).

Method
------

The spine is the band between the two rows of partitions, 11.88 um high,
taken from their placed outlines. At each cut, a wire is a net whose route
guide on the layer crosses the cut, counted once for each gcell row. The
tracks are the layer's tracks inside the band, less those under the one
VDD and one VSS strap on M6 with their spacing. M2 is counted as well,
although it is outside the budget, because the router also runs
horizontal wires there.

.. list-table::
   :header-rows: 1

   * - Cut
     - x (um)
     - M4 wires / tracks
     - M6 wires / tracks
     - M4 and M6 free
     - M2 wires
   * - Middle of column 0
     - 76.5
     - 109 / 248
     - 73 / 173
     - 56.8%
     - 126
   * - Channel 0 to 1
     - 142.7
     - 133 / 248
     - 84 / 173
     - 48.5%
     - 141
   * - Middle of column 1
     - 208.9
     - 178 / 248
     - 126 / 173
     - 27.8%
     - 237
   * - Channel 1 to 2
     - 275.1
     - 149 / 248
     - 101 / 173
     - 40.6%
     - 158
   * - Middle of column 2
     - 341.3
     - 161 / 248
     - 106 / 173
     - 36.6%
     - 202
   * - Channel 2 to 3
     - 407.5
     - 136 / 248
     - 87 / 173
     - 47.0%
     - 155
   * - Middle of column 3
     - 473.7
     - 106 / 248
     - 75 / 173
     - 57.0%
     - 159

Findings
--------

- At the plan's worst cut (channel 0 to 1), 217 wires use 421 tracks,
  so 48.5% of the tracks are free. That is more than the 30% asked. The
  wires passing a column boundary are fewer than the plan's 295, because
  the router puts 141 of the horizontal wires on M2.
- The busiest cut is the middle of column 1, where 304 of 421 tracks are
  used and 27.8% are free. Here the column's local wiring to both
  partitions' pins and its merge hop meet the through traffic. The plan
  did not count this cut.
- The M6 tracks are 173, not 187, because each M6 strap covers about
  seven tracks with its spacing.
- No gcell in the spine is over capacity on any layer, at a layer
  adjustment of 0. The mean use of the spine's gcell capacity is 61% on
  M2, 64% on M4 and 61% on M6 (blockages included).

The map is ``build/cluster/spine/congestion.png`` (``make cluster-spine``).
Its four strips show, from the top, M2, M4, M6, and M4 with M6 together,
with west on the left and one pixel column per gcell. The colour runs from
blue through green and yellow to red at full use. The hot band lies east
of the column 1 tap, and the bright line in the M6 strip is the pair of
supply straps.

The count comes from one global route. It was not repeated after detailed
routing, and other seeds or floorplans were not tried.
