Top scan chains ordered on the clock tree, run 2
================================================

In release 1.0 the top's 7,860 ``clk`` flops formed chain 8 on their own,
stitched by location before the clock tree, so a pattern took 7,860 shift
cycles. Neighbours in that chain hung on different clock branches, and
3,230 of the top's 6,066 hold-cell chains ended at scan inputs. We now
stitch every chain of the top again in the clock tree stage, once the
local, gated and ``pclk`` trees are built and before any repair
(``flow/cluster/scan_order.tcl``, sourced by ``cts.tcl``).

What the stage does
-------------------

- A run is the flops of one clock leaf within one stretch between spine
  cuts. Runs are dealt west to east to the ``clk`` chain furthest behind
  its share, partitions' flops counted. Chains 0 to 7 take no run west of
  ``u_partition_0``, whose own tree gives their scan input hold margin.
- A chain passes its partitions in the RTL's order, takes its runs by
  stretch, and within a stretch the run with the nearest end, where a step
  along the spine counts four times one across it. A run snakes through
  strips 0.54 um wide across the spine.
- A lockup latch (DLLx1, ``scan_lockup_N``) goes in wherever two
  neighbours hang on different leaves. It is clocked from the launching
  flop's leaf and placed beside that flop, on its side of any spine cut.
  The flops are held while the latches are legalised, and a latch pushed
  across a cut goes back and is legalised again.
- Hops into and out of partitions are timed before repair and would take
  a latch only where they miss hold. The worst of the 88 hops had +8.0 ps
  at FF, so none took one.
- The chains, lockups and partition passes go to
  ``build/cluster/scan_chains_cts.txt``, which ``make check-scan-cluster``
  now compares with the routed netlist. The check also holds the ``clk``
  chains within 10% of their mean.

Builds
------

Six builds from the clock tree stage on, each with ``make cluster-gds
cluster-spine`` on the release's placed database, which the change leaves
as it was. The first five stopped
in the route stage: the router left shorts at the partitions' scan pins
of columns 1 and 2 (x 240 to 260 um and 360 to 400 um), and extraction
refused the layout (RCX-0577).

.. list-table::
   :header-rows: 1

   * - Build
     - Order within a stretch
     - Lockups
     - Router violations left
   * - 1
     - nearest run end, runs snaked in 2.7 um strips
     - 634
     - 5
   * - 2
     - nearest flop, then the nearest flop within the run
     - 635
     - 1,417
   * - 3
     - as 2, and the partitions' scan pin fields kept to chain 8
     - 732
     - 1,620
   * - 4
     - as 3, and lockups placed outside the pin fields
     - 732
     - 3,405
   * - 5
     - nearest run end with steps along the spine weighted four times, 2.7 um strips
     - 634
     - 1,137
   * - 6
     - as 5, with 0.54 um strips
     - 633
     - 0

Leaves of the merge FIFOs' clock gates overlap near the columns' partition
pins, so a chain that keeps each leaf together runs along the spine there
more often than the location order did. In the spine M4 and M6 are about
63% used and M3 and M5 about 27%, so scan wire along x is what costs. On
the stage's placement, the scan wire along the spine was 11,948 um in the
release's order, 13,312 um in build 5 and 10,916 um in build 6. Vertical
lines across the spine at x 220 to 280 um were crossed by 16.0 scan wires
on average in the release's order, 23.2 in build 5 and 20.7 in build 6.
Shortening the wire along the spine, not the total wire (35,013 um in
build 6), let the router close. A seventh build, after a change to a
comment of the stage script, wrote the same ``final.def`` as build 6.

Build 6
-------

From the stage's report (``build/cluster/cts_scan_report.txt``)::

    scan_chain_flops 5304 5308 5308 5308 5300 5309 5306 5313 5300 286
    scan_lockups 633
    scan_boundary_hold_ps 8.0
    scan_cut_wires 10 10 10 10 10 10 10
    scan_hold_ss_ps 42.0
    scan_hold_ff_ps 8.0
    scan_entry_hold_ff_ps -55.5

Shift hold before any repair in the stage, on placement estimates, is
+8.0 ps at FF (+42.0 ps at SS) over every hop of every chain. The two
misses are the first hops of chains 8 and 9, from ``scan_in[8]`` and
``scan_in[9]``, whose budgets count from the mean clock arrival (-55.5 ps
at FF, as in release 1.0). The stage's hold repair covers them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Build 6
   * - Flops a chain, chains 0 to 8
     - 4,984 to 4,992 and 7,860
     - 5,300 to 5,313
   * - Shift cycles a pattern (longest chain)
     - 7,860
     - 5,313
   * - Lockup latches
     - 0
     - 633
   * - Scan wires across each spine cut
     - 10
     - 10
   * - Hold cells in the tree stage, functional and shift
     - 3,263 and 63
     - 1,367 and 51
   * - Hold cells in ``final.def``, chains ending at SI
     - 6,066, 3,230
     - 2,865, 11
   * - Top cells and area
     - 30,824, 5,025 um2
     - 28,364, 4,916 um2
   * - Setup and hold after the ECO stage (SS, FF)
     - +126.6 ps, +9.7 ps
     - +130.5 ps, +10.0 ps
   * - Worst spine cut, M4 and M6 at global route
     - 217 of 421 (column 1)
     - 221 of 421 (column 1)
   * - Clock tree, flat at SS: insertion, skew, partition pins
     - 512.8, 51.2, 7.5 ps
     - 515.6, 53.8, 6.8 ps

Hold cells come from ``python3 scripts/hold_cell_sources.py
build/cluster/final.def``. The clock figures come from ``make
check-clock-tree-cluster`` (PASS), which counts the lockups among the
sinks. ``make check-scan-cluster`` passed on the routed netlist::

    every chain matches its record in build/cluster/scan_chains_cts.txt
    9 chains on clk: 5,300 to 5,313 flops, mean 5,306.2, at most 0.13% from it
    scan_shift: PASS 10 chains shift (286 to 5,313 flops a chain, 48,042 in all, 633 lockup latches;
    5,313 shift cycles a pattern, the longest chain; 5,377 cycles simulated with a margin of 64)

``make check-bad-inputs`` fails each bad input for its reason, the new
chain list among them (``chain 0 differs from its record at item 1``).

Sign-off
--------

``signoff run signoff/svot_cluster.toml -j 4 --only
structure,rtl,crossings,slack`` gave SIGNOFF FAIL. Structure (633 latches
listed), crossings and slack passed, with setup +144.2 ps and hold
+7.3 ps. rtl failed on the partitions' scan inputs::

    FAIL  rtl          5 of 6 items passed, 116 s
        fail macros: 24 of 1400 macro inputs differ from the RTL: u_partition_3/scan_in[0], ...
        note: 633 registers of the final netlist have no partner: scan_lockup_0, ...

The 24 pins are ``scan_in[0]`` to ``scan_in[7]`` of ``u_partition_1``, 2
and 3. The RTL links each of them to the scan output of the partition
before it, and the stitched chains now reach them from a top flop or a
lockup. The check compares a hardened block's inputs with scan held off,
and ``[[inserted]]`` names only the top's own ports (an entry for
``u_partition_*/scan_in*`` was refused: it "matches no port of the final
netlist"). The configuration is left as it was. No order that keeps those
links as the RTL has them can balance the chains: the top's flops would
have to follow ``u_partition_7``, east of x = 513 um, or cross the spine
cuts again, and every cut already carries its ten scan wires.

Not run
-------

A whole sign-off run, equiv (which compares the same pins with the
synthesized netlist), flat timing, gatesim, and the own checks other than
the scan shift, clock tree and bad-input checks. The README's scan figures
still name release 1.0.
