ECO 1: the layout of release 1.2
================================

This build ran ``make eco1-gds`` at commit ``7ebf9d8`` (the stage as committed at
``3a84c5b``) on release 1.1's routed top in the working build, whose final DEF is the
release's (SHA-256 ``8da3067d...``, as in release 1.1's hand-off manifest), with 8
threads. A whole sign-off run of ``svot_cluster-eco1`` with ``--record`` followed (22
minutes), and the ECO's own checks (``make checks-eco1``). A second build of the stage
into another folder gave the same final DEF and netlist byte for byte (DEF SHA-256
``ac52e982...``).

How the netlist change was made
-------------------------------

1. ``make eco1-sources`` copies ``rtl/`` and ``tb/`` into ``build/eco1/src`` and applies
   ``eco/rtl.patch`` and ``eco/tb.patch``. ``make eco1-synth`` synthesizes the patched top
   with the release's synthesis script: 17,795 cells against release 1.1's 16,956, so the
   patch adds 839 (195 flops, one clock gate, 643 other cells). That netlist is
   ``files.synth`` of the configuration, the reference for equivalence.
2. ``eco/block_west.sv`` wraps the patched ``stall_counters`` with the read gates, and
   ``eco/block_east.sv`` is the east condition register. Each is synthesized alone with
   the same script (664 and 5 cells), and ``scripts/eco_netlist.py`` lists the cells.
3. ``flow/eco1/edit.tcl`` copies the cells in under the patched synthesis's register names,
   joins the block ports to the nets named in ``eco/anchors.txt``, moves the D pins of the
   32 ``apb_prdata`` flops and of ``apb_pslverr`` to the new OR and AND gates, places the
   cells and legalizes them with every start cell locked, hangs the flops on new leaves,
   threads the east event through six repeaters along the north edge, and splices the new
   flops into the chains. ``flow/eco1/route.tcl`` then runs three rounds (global routes,
   functional and shift mode on the extracted routes) with every start cell dont_touch.

Results
-------

==================================== ================= =================
Figure                               Release 1.1       ECO (release 1.2)
==================================== ================= =================
Top cells placed                     25,676            26,489
Cells added                          (none)            813: logic 668, clock 10, hold 8, lockup 0, repeaters 127
Start cells moved, removed, resized  (none)            0, 0, 0
Setup at SS, func / shift            +38.8 / +675.1 ps +38.0 / +345.2 ps
Hold at FF, func / shift             +7.3 / +7.3 ps    +7.3 / +7.3 ps
Flat timing, setup / hold            +20.0 / +7.2 ps   +20.0 / +7.3 ps
Skew / insertion (SS)                58.0 / 536.2 ps   58.1 / 536.5 ps
Partition pins / block skew          5.6 / 34.8 ps     5.6 / 34.8 ps
Designed clock nets' wire            (reference)       unchanged (0.0%)
Longest chain, chain 8 / chain 9     5,313; 5,300/286  5,431; 5,431/350
Lockup latches                       97                97
Top cell area                        4,620.6 um²       4,744.6 um²
Own power at the workload            5.878 mW          6.004 mW
Power in all (TT)                    187.69 mW         187.81 mW
IR drop VDD / VSS (TT)               0.998 / 1.034%    0.998 / 1.034%
SLVT share                           7.1%              7.2%
ECO stage time                                         103 s to GDS
==================================== ================= =================

The repeaters are the six of the east event, eleven scan enable buffers (one a leaf) and
110 that slew repair added, 109 of them behind new drivers whose wires run over the
partitions' edges, which the router holds to a tighter slew. The eight hold cells sit at
the D inputs of the two port registers (2), at scan inputs inside and at the ends of the
new runs (5), and at one scan input of an existing counter on a sibling leaf
(``u_registers.counter[2][5]``); no lockup latch was needed (every hop into or out of a new run kept 23.7 ps of hold or more on placement
estimates).

The east event leaves ``u_merge.u_output.stall_sent`` at (536.3, 118.3) um and runs north
in the east margin, west along the partitions' north edge between y = 256.1 and 258.4 um,
and south in the west margin to ``u_registers.u_stalls.stall_returned``; its longest wire
is 138.6 um. Its path takes 651 ps from clock to D at SS with 383.7 ps of slack. The
incremental global routes list the same 12 gcell edges one track over their adjusted
capacity as release 1.1's own ECO rounds, all on the designed nets
``clock_branch_east_1_out`` and ``clock_branch_east_2_out``, each with free tracks; no ECO
net is among them. The detailed router closed every round with no violation.

Sign-off of ``svot_cluster-eco1`` (``--record``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 105 s
           note: clock_tree: frozen.except allows 205 changes
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1271 s
   figures: ... setup_slack_ns=0.037994 hold_slack_ns=0.007265 ...
   SIGNOFF PASS svot_cluster-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``make check-targets-eco1``:

.. code-block:: text

   met  cells added: 813 (logic 668, clock 10, hold 8, lockup 0, repeater 127) against at most 1.5 x 839 = 1258
   met  start cells: 0 moved, removed or resized; 813 added at sign-off
   met  setup against the release: +38.0 ps against +38.8 before, at least +18.8
   met  longest chain: 5431 flops (chain 8) against at most 5850
   met  stage time: 1.7 min over 7 steps against at most 60
   eco_targets: PASS 11 targets met

Mutants and coverage of the patched RTL: 29 of 30 caught in the draw over all modules and
18 of 20 in control logic, lines 98.9% and branches 98.0%. The one survivor of the first
draw is bit 26 of the count registers' read, as in release 1.1. A lost reset on the east
stall register was set aside by sign-off's own rule. The counters' upper bits are beyond
every run: the largest counts are 32,651 (``RAY_STARVED``, overflow run) and 8,583
(``INTERVAL_STALLS``), so bits 15 to 31 and 14 to 31 never rise, and a stuck-at-0 there
can't be seen by the bench; equivalence covers them in the netlist.

Left out
--------

The functional comparison holds the partitions' scan inputs at 0, as in release 1.1. The
stage time counts the two block syntheses, the edit, the three route rounds and the GDS
merge (103 s in all), not the patched top's synthesis, which is the reference and not
part of the layout.
