Release 1.4
===========

Release 1.4 is commit ``5b4950a``. From a clean clone of that commit with an empty build
folder and the lock copied beside it, ``make signoff SIGNOFF_FLAGS=--release`` ran in
45 minutes (2,691 s) on 15 cores, then ``make handoff`` in 19 s.
Releases 1.3 (``975862d``), 1.2 (``3a84c5b``), 1.1 (``d846cb6``) and 1.0 (``10f6770``)
stay as they were.

Release 1.4 adds ``STATUS`` bit 5, ``access_error`` (the interface specification,
Registers, Access error flag), to release 1.3's routed top as a metal-only ECO made with
ten of its spare cells (doc/eco2.rst; ``eco-2-1.rst``, ``eco-2-2.rst``). The partition is
release 1.3's. The frozen RTL and bench get ``eco/rtl2.patch`` and ``eco/tb2.patch`` after
release 1.2's patches; ``signoff lock`` passes.

Rebuilds
--------

The run built every level from its committed files in the order of the releases, then
the ECO. ``make check-rebuilt-eco2`` found release 1.1's partition and top and release
1.2's top equal to their hand-off manifests (DEF and database), and release 1.3's
partition and top equal to its hand-off manifest, DEF, database and GDS, byte for byte.
The ECO stage took 21 s and gave the same DEF, database, netlist and GDS as the working
build of ``eco-2-2.rst`` (DEF SHA-256 ``b44e9407...``, GDS ``8c8aeb40...``), and ``make
eco2-repeat`` inside the run gave the same again. Because every earlier layout came out
byte for byte, ``make signoff-earlier`` was not run again; its four configurations
passed on these same layouts in release 1.3's release run (``release-1.3.rst``).

Verdicts
--------

- ``svot_partition-spares``: SIGNOFF PASS with the release bars, 30 checks passed
  (``excerpts/release-1.4-svot_partition-spares.txt``).
- ``svot_cluster-eco2``: SIGNOFF PASS with the release bars, 31 checks passed, its levels
  check reading the partition's run above, among them ``frozen`` with ``base_layers``,
  ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` held and no except
  (0 cells added, removed, resized or moved, 31 nets rerouted), ``equiv`` with the patched
  RTL's synthesis, ``rtl`` with the patched RTL, ``gatesim`` (the patched bench on the
  final netlist), ``electrical``, ``mutants`` (29 of 30 and 18 of 20) and ``record``
  (24 of 24) (``excerpts/release-1.4-svot_cluster-eco2.txt``).
- Own checks of release 1.4: the earlier layouts rebuilt, the spare cells at both levels
  with the connection list at the top, scan shift with the new chain list (chain 9 351
  flops through the spare scan mux), clock tree, flat timing, SLVT share, X after reset,
  the IR maps, the stage's repeat, the mutant proof and the bench's broken copies PASS;
  every bad input failed for its stated reason; and all 31 of release 1.4's targets were
  met (``excerpts/release-1.4-own-checks.txt``).
- Hand-off: 42 files with their SHA-256 sums, the partition's from release 1.3's layout
  and the top's from release 1.4's, with both spare lists' ``used`` column and the changed
  chain list (``excerpts/release-1.4-handoff.txt``). Only the top's SPEF differs from the
  working build's hand-off, in the extractor's date line.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Placed cells, partition / top
     - 20,473 / 27,715
     - the same, none added, removed, resized or moved
   * - Spares used at the top
     - none
     - 10 of 613 (9 in wm3, 1 in wm4), 9 ties cut
   * - Nets rerouted at the top (frozen figure)
     - 1,229 against release 1.2
     - 31 against release 1.3: 20 edited (10 new), 9 cut ties, 2 moved by the router
   * - Setup at SS, func / shift, top
     - +37.8 / +345.5 ps
     - +37.8 / +345.2 ps
   * - Hold at FF, func / shift, top
     - +7.3 / +7.3 ps
     - +7.3 / +7.3 ps
   * - Flat timing, worst setup / hold
     - +20.0 / +7.3 ps
     - +20.0 / +7.3 ps
   * - New paths, worst setup (SS) / hold (FF), both modes
     - 
     - +4,594.3 ps / +25.9 ps
   * - Cluster, insertion / skew / block skew / partition pins (SS)
     - 537.1 / 58.7 / 34.8 / 5.6 ps
     - the same
   * - Designed clock nets' wire
     - 0.0% growth on release 1.2
     - 0.0% growth on release 1.3
   * - IR drop, top (TT) VDD / VSS; combined
     - 1.001% / 1.036%; 1.546% / 1.451%
     - the same
   * - Power in all (TT); top's own leakage
     - 188.258 mW; 78.57 uW
     - the same
   * - Scan chains
     - 10 chains, 48,237 flops, chain 9 350
     - 48,238 flops, chain 9 351, the others equal
   * - Top's LEF / Liberty
     - 
     - equal / the same 435 pins and 816 arcs; 51 tables moved by over 0.5 ps at SS
   * - Stage time (8 threads)
     - 58 s (spares)
     - 21 s (ECO)

The Liberty changes, sampled at 20 ps and 5.76 fF: the clock-to-output of ``apb_pready``
and ``apb_pslverr`` grew by 13 to 18 ps at SS (7 ps at FF), since their nets now also
feed wm3's NAND2; the setup of ``apb_paddr``, ``apb_pwrite`` and ``apb_psel`` grew by up
to 59.6 ps at SS (the new paths through wm3 and wm4), within their 4.5 ns budget; the
hold of ``apb_pwrite`` moved by +3.9 / -8.5 ps at SS and +7.0 / -4.3 ps at FF (rise /
fall), and of ``apb_psel`` by -7.3 ps; ``pclk``'s minimum period by +8.4 ps; four
``ray_data`` arcs by 1.0 ps at most, after the router moved ``net2706``.

Left out
--------

- ``make signoff-earlier`` was not run (every earlier layout rebuilt byte for byte).
- The 30 um reach over the unused spares is a figure, not held to the bound: with wm3
  and wm4 left out, 1,026 cells of the west margin lie beyond 30 um of a complete unused
  group (worst 40.3 um).
- The bench can't tell a clear at the end of the setup phase from one at the completion,
  and does not drive ``presetn`` low during a refused transfer; the proof of the
  set/clear priority mutant pairs no registers one to one.
- The earlier open items stand: DRC on a draw of windows, LVS by metal tracing, one set
  of RC rules for every corner, the IR corner pairing, the partitions' scan inputs held
  at 0 in the functional comparison, and the cell counts against the estimates.
