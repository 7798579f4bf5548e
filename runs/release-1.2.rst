Release 1.2
===========

Release 1.2 is commit ``3a84c5b``. ``make signoff SIGNOFF_FLAGS=--release`` ran from a
clean clone of that commit with an empty build folder, in 65 minutes on 15 cores,
and ``make handoff`` followed. The ECO configuration's figures were recorded from the
working build's sign-off run (``eco-1-2.rst``), and the release run's record check found
them again within 2%; the partition's and release 1.1's top figures are those recorded
for release 1.1. Releases 1.1 (``d846cb6``) and 1.0 (``10f6770``) stay as they were.

Release 1.2 adds ``RAY_STARVED`` (0x02C) and ``INTERVAL_STALLS`` (0x030) as a functional
ECO on release 1.1's routed top (``doc/eco1.rst``, ``eco-1-2.rst``). The lock holds the
RTL and bench of release 1.1; copying it again (``rsync -rl --exclude pending``) changed
no file, so there was nothing to commit for it, and ``signoff lock`` passes on all 35
locked files. The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``.

Rebuild of release 1.1
----------------------

The release run built the partition and release 1.1's top from their committed files
before the ECO. Both routed DEFs came out byte for byte as release 1.1's: the top's
SHA-256 is ``8da3067d40c1...``, the value in release 1.1's hand-off manifest, and the
partition's ``7f85cc2e1082...``.

Verdicts
--------

- ``svot_partition``: SIGNOFF PASS with the release bars, 28 checks passed
  (``excerpts/release-1.2-svot_partition.txt``).
- ``svot_cluster`` (release 1.1's top, rebuilt): SIGNOFF PASS with the release bars,
  29 checks passed (``excerpts/release-1.2-svot_cluster.txt``).
- ``svot_cluster-eco1`` (release 1.2's top): SIGNOFF PASS with the release bars,
  31 checks passed (its record check found all 24 recorded figures again),
  ``frozen`` with ports, pins, pin order, outline, placement and the clock tree kept, equivalence with the patched RTL's synthesis, and the patched bench
  with its mutants and coverage (``excerpts/release-1.2-svot_cluster-eco1.txt``).
- The clone had no copy of the lock beside it when the run started, so ``lock`` was not
  applicable in the partition's and release 1.1's top runs. With the lock copied beside
  the clone, the ECO configuration's run passed its lock check, and ``--only lock`` runs of
  the other two configurations passed too (3 of 3 items each).
- Own checks: release 1.1's on its rebuilt top and release 1.2's on the ECO's layout
  (scan shift, X after reset, SLVT share, clock tree, flat timing, IR maps), release
  1.1's targets and the ECO's targets all PASS, and every bad input failed for its stated
  reason (``excerpts/release-1.2-own-checks.txt``).
- Hand-off: 40 files with their SHA-256 sums, the top's from the ECO's layout
  (``excerpts/release-1.2-handoff.txt``); the new one against release 1.1's 39 is the
  top's chain list. The top's routed DEF (SHA-256 ``ac52e982d0a0...``) equals the working
  build's of ``eco-1-2.rst``.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Release 1.1
     - Release 1.2
   * - Cells added by the ECO
     - (none)
     - 813: logic 668, clock 10, hold 8, lockup 0, repeaters 127 (bound 1,258, 1.5
       times the 839 cells that the patch adds to synthesis)
   * - Start cells moved, removed or resized
     - (none)
     - 0, 0, 0 (sign-off's frozen figures)
   * - Placed cells
     - 25,676
     - 26,489
   * - Hold cells
     - 667
     - 675
   * - Setup at SS, func / shift
     - +38.8 / +675.1 ps
     - +38.0 / +345.2 ps
   * - Hold at FF, func / shift
     - +7.3 / +7.3 ps
     - +7.3 / +7.3 ps
   * - Flat timing, worst setup / hold
     - +20.0 / +7.2 ps
     - +20.0 / +7.3 ps
   * - Skew / insertion (SS)
     - 58.0 / 536.2 ps
     - 58.1 / 536.5 ps
   * - Skew at the partition pins
     - 5.6 ps
     - 5.6 ps
   * - Designed clock nets' wire
     - (reference)
     - unchanged (0.0%)
   * - Scan chains: longest, chain 8, chain 9
     - 5,313; 5,300; 286
     - 5,431; 5,431; 350
   * - Lockup latches
     - 97
     - 97
   * - Top cell area
     - 4,620.6 um²
     - 4,744.6 um²
   * - Own power at the workload (TT)
     - 5.878 mW
     - 6.004 mW
   * - Power in all (TT)
     - 187.69 mW
     - 187.81 mW
   * - IR drop of the top, VDD / VSS; combined with the partition
     - 0.998 / 1.034%; 1.544%
     - 0.998 / 1.034%; 1.544%
   * - ECO stage time, routed database to GDS, 8 threads
     - (none)
     - 110 s (103 s in the working build)
   * - Bench cycles of the workload run
     - 9,122
     - 14,241 (the patched bench adds a drain stretch)

The hold cells, setup, shift setup and power are sign-off's; the skew, insertion and
wire figures are from ``make check-clock-tree-eco1``, the flat figures from
``make check-flat-timing-eco1``. The worst shift setup path is now one of the ECO's: the
crossing from ``u_registers.answer_error`` (``clk``) into the new count registers
(``pclk``), whose load enable fans out to 64 flops through five buffers, under the
1.111 ns max delay that the constraints set on the crossings, with 345.2 ps of slack.

Left out
--------

- The functional comparison holds the partitions' scan inputs at 0, as in release 1.1.
- Wrap at 2^32 and the counters' upper bits are covered only by equivalence.
- Sign-off's DRC samples windows and its LVS traces metal to the cells' pins (the kit has
  no LVS deck), as for release 1.1.
- The hand-off's partition files are release 1.1's, unchanged by the ECO.
