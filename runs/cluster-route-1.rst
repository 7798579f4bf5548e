Top routing, run 1
==================

The top was routed from its clock-tree database with signals on M2 to M7,
and M8 and M9 were left to the grid. Global routing is judged first, and
detailed routing starts only with no overflow and with setup at SS, with
``scan_en`` held low, no worse than -20 ps. Fill of all three threshold
voltages follows. The database and the DEF are written before extraction.

First attempts
--------------

With the platform's layer adjustment of 0.25, global routing overflowed
by 2,718 tracks on M2, M4 and M6. All of it was in the spine, and the
router noted that every edge still had free tracks::

   [INFO GRT-9010] 2360 gcell edges exceed the adjusted capacity by 2718 tracks; all have free tracks.
   M4   644014   133659   20.75%   3 / 0 / 1043

The tightest area was column 1's merge hop and down-bus stage, east of its
tap (x 230 to 250 um). Cell density along the spine is an even 40 to 45%,
so the cause is the wiring of the column stages to both partitions' pins
and not the crowding of cells. At 0.1 the overflow was 690 tracks, and at
0 (the setting now used) it was none.

Repair on the global routes adds about 3,000 buffers in the top, because
the router's repair also sharpens nets into and over the partitions. An
incremental route after that repair left 331 tracks of overflow where the
new cells landed, and a full second global route cleared them. The stage
now repairs, legalizes and routes the whole design again. The noise
repair itself was left on. With the tool setting that turns it off (tried
from a hook file outside the project) only 10 buffers went in, and the
overflow at the incremental route fell from 631 to 331 tracks.

The first detailed route ended with 23 violations, all on M6 at the west
and east die edges: port pins placed on top of the margins' M6 straps::

   violation type: Short bbox = (0.0000, 117.5760) - (0.0830, 117.6000) on Layer M6

The floorplan placed the pins before the grid existed. It now builds the
grid first, so the pin placer keeps clear of the straps. Fill at first
stopped with ``DPL-0050`` (no fillers for SLVT rows), so the fill list now
holds the cells of all three threshold voltages.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, extracted
   * - Overflow
     - 0
     - 
   * - Router violations
     - 
     - 0
   * - WNS / TNS at SS, constraints as written
     - -182.5 / -723 ps
     - -115.8 / -403 ps
   * - WNS at SS, ``scan_en`` low
     - +13.0 ps
     - +13.9 ps
   * - Worst hold SS / FF
     - +30.5 / +9.8 ps
     - +29.6 / +10.4 ps
   * - Top cells / area
     - 26,858 / 4,105 um2
     - 26,858 / 4,105 um2

The negative WNS with the constraints as written is the ``scan_en`` trunk
as the router's extraction reads it. Sign-off reads the same path at
+17.3 ps (``cluster-slack-1.rst``).

Clock figures after routing, on the router's extraction, each corner in
its own session:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion to the partition pins
     - 306.7 to 314.6 ps (spread 7.9 ps)
     - 214.6 to 219.9 ps (spread 5.3 ps)
   * - Cluster skew, partition registers from the view
     - 49.8 ps
     - 38.4 ps

The project's flat clock report was run on the routed netlists and
parasitics of both levels (all eight partitions with their SPEF). It
passed::

   corner   sinks  insertion     skew  block skew  block pins  (ps)
   SS       48002      510.8     59.4        35.2         7.9
   TT       48002      402.7     49.8        22.7         6.2
   FF       48002      346.8     44.7        20.5         5.3

Flat timing with the project's script fails setup in ``func`` at SS by
138 ps on ``scan_en`` into the far partitions' scan flops, because it uses
the router's slower delay reading. With ``scan_en`` held low, the worst
path is ``ivl_ready`` into the output register at -8.7 ps. Sign-off and
the stage's own report both read that path as met. This is still open.
Shift and the TT and FF corners pass flat. The SLVT share of the cluster is
6.5% of 200,682 cells.

Sign-off's clock trunk reads about 16 ps a stage, against 31 ps in the
router's extraction. Its insertion to the partition pins is therefore about
160 ps early and 175 ps late at SS, not 310 ps.
