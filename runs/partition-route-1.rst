Partition routing, run 1
========================

The first detailed route of the partition (M2 to M6, clock on M4 to M6) left
301 violations after four rounds, all on the east restart-stack macro
(``fakeregfile_128x64`` at x = 109.728 um, orientation R0)::

   [WARNING DRT-9910] 301 violations are left after 4 rounds; this layout does not close.
     159 Metal Spacing (M4), 78 Short (M4, 3 on M5), 63 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine
     bbox = (109.7760, 32.4480) - (109.8010, 32.4720) on Layer M4, net _05602_ against VSS

The register files leave M4 open for 0.1 um along their pin edge, and their
supply bars start 0.048 um in. On an unmirrored macro an M5 track runs
straight over the pin column, so the router dropped vias on the pins, and
their M4 cover reached the supply bars. The mirrored macros have their pins
off the M5 tracks and were clean, and the node banks close M4 over the whole
macro.

An M4 obstruction over each macro, pins excepted, made it worse (5,078
violations): wires ending on the pins then touched the obstruction. An M5
obstruction over the 0.1 um strip along each macro's pin edge keeps pin
access planar on M4 and routed clean. The strips overlap supply straps at
the node banks' edges (two shorts by ``check_drc``), so they are removed
once detailed routing is done.

.. list-table::
   :header-rows: 1

   * - Variant
     - Violations after detailed route
   * - no strips
     - 301
   * - M4 obstruction over the macros
     - 5,078
   * - M5 strip along the pin edge, removed after routing
     - 0 (``check_drc``: 0)

The first fill also failed (DPL-0050, no fillers for SLVT rows): fill now
takes the platform's filler and decap cells in all three thresholds.
