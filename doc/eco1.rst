ECO 1: stall counters
=====================

Release 1.2 adds two APB count registers, ``RAY_STARVED`` (0x02C) and ``INTERVAL_STALLS``
(0x030), to release 1.1's routed top as a functional ECO. The partition, the ports, the
outline, the placed cells and the clock tree of release 1.1 stay as they are. This note
is the plan of the change on the layout. The registers themselves are specified in the
interface document (Registers).

Design change
-------------

The RTL change and the bench change are patches (``eco/rtl.patch``, ``eco/tb.patch``)
applied to copies of the frozen sources in the build folder. The new state of the register
block sits in one new module, ``stall_counters`` (instance ``u_registers.u_stalls``), and
every existing register keeps its name and width, so that equivalence can match them one
to one.

============================== ===== ============================================
New registers                  Bits  Clock
============================== ===== ============================================
West condition (starved)       1     ``clk``, west leaf of the core reset
Returned east event            1     ``clk``, west leaf of the core reset
Two running counters           64    ``clk``, west leaf of the core reset
Their snapshot words           64    ``clk`` through a new clock gate
Two count registers            64    ``pclk``, APB reset
East condition (stalled)       1     ``clk``, east leaf of the core reset
============================== ===== ============================================

Derivation of the netlist change
--------------------------------

No tool computes a functional patch here, so the change is derived in three steps, each
scripted and repeatable from committed files.

1. The patched RTL is synthesized as the whole top, exactly as release 1.1's RTL was.
   That netlist is the reference for equivalence, and the difference in cells between it
   and release 1.1's synthesis is the size of the change.
2. Three small blocks wrap the patched logic with the few gates that change the existing
   logic: ``eco/block_ray.sv`` (the west condition register), ``eco/block_east.sv`` (the
   east condition register) and ``eco/block_west.sv`` (the patched ``stall_counters``,
   the two new words of the read mux and the listed decode). A read of 0x02C or 0x030
   puts its count into the D inputs of the 32 ``apb_prdata`` flops through an OR with
   their existing D, qualified exactly as the RTL loads ``apb_prdata`` (a transfer that
   starts, not a write, outside the APB reset). Any transfer of those addresses that is
   not a handshake write (reads and writes alike) clears the D input of ``apb_pslverr``
   through an AND with its existing D. The blocks' inputs are existing nets, each named
   in ``eco/anchors.txt`` by the cell pin that drives or reads it, or by a top port seen
   through its buffer: the core reset leaves of the west and the east, the APB reset
   leaf, ``scan_mode`` (the test enable of the snapshot's clock gate), the existing
   snapshot's clock gate enable (which copies the new words in the same cycle as the
   old ones), the flops whose outputs make the count registers' load (``apb_pready``,
   ``waiting``, the acknowledge synchronizer, ``answer_error``, ``hold_snapshot`` and the
   APB port enable), and the APB address, select and write. The scan flops have only an
   inverted output, which the blocks take as such. Each block is synthesized alone, with
   the same library and settings as the top (no inferred clock gates), and the patched
   RTL's own ``gated_register`` gives the one new clock gate.
3. The ECO stage copies the blocks' cells into release 1.1's routed database under the
   names of the patched synthesis, joins them to the anchor nets, and moves the D pins
   of the changed flops to the new gates. Equivalence of the result with the patched
   RTL's synthesis is the check of the whole derivation.

Placement
---------

New cells are placed near the cells that they serve, in the free rows of the same
region, and then legalized with every start cell locked. The filler and decap cells are
taken out before legalization and put back after it (the frozen placement does not count
them).

- The counters, snapshot words, count registers and read gates go in the west margin,
  beside the register block (x below 16 um). The margin is about half full between
  y = 80 and 180 um and nearly empty north of that.
- The west condition register stands beside the ray port registers, clocked from the
  leaf of ``ray_ready``'s register, so that the port condition is one gate behind
  ``ray_valid`` and its skew to the port registers is that of one leaf.
- The east condition register goes in the east margin beside the interval port, on the
  leaf of the interval output registers.

Filler and decap cells are taken out before legalization and put back at the end. A trial
of the frozen check on release 1.1's DEF with one decap removed and another moved passed
its placement item, so sign-off does not count them as start cells.

Route of the east event
-----------------------

The event runs about 540 um west from the east margin to the register block. The spine is
full on M2, M4 and M6 at the partitions' scan pins of columns 1 and 2 (run record
cluster-clock-route-1), so the net is not left to the router there. It takes a detour
through the north margin: a repeater chain with one buffer in the east margin at mid
height, one at the north end of the east margin, one at the north end of each of the
three channels, one at the north end of the west margin and one in the west margin at
mid height. No wire between two repeaters is longer than about 135 um, and the wires
between the channels run along the margin north of the partitions, which holds no rows
and no other top signals. The rows reach the north ends of the margins and channels (the
partitions stop 4.32 um short of the die's edge), so every repeater has sites. The path
from the east register to the west one must arrive inside one ``clk`` cycle at SS with the
release's setup margin. Budget: about 80 ps of clock-to-output and setup, 33 ps of
uncertainty and up to 100 ps of skew between the east and west leaves leave about 0.9 ns
for 800 um of wire and seven buffers, that is under 110 ps a segment. If the route stage
reads less than that, a repeater is added where the longest segment is.

Clock hook-up
-------------

Each group of new flops takes its clock from a new leaf buffer of the same cell as an
existing leaf that serves the neighbouring flops, driven by that leaf's own parent net,
so that its insertion delay matches the leaf beside it. The parents are nets that the
tree builder made below the designed trunk, branch and column nets, which keep their
wires and loads. Each new leaf adds one buffer input to its parent, a few fF against the
leaves already there, and the clock tree's figures of the ECO's layout show what that
moves. The new clock gate of the snapshot words takes its clock from the net that clocks
the existing snapshot's clock gate, and drives new leaf buffers.

=========================== ================================ ==========================
New flops                   Clock source                     Leaf buffers
=========================== ================================ ==========================
Counters, returned event    parent of a west ``clk`` leaf     new, about 24 sinks each
Snapshot words              new clock gate                   new, about 24 sinks each
Count registers             parent of a ``pclk`` leaf         new, about 24 sinks each
West condition              leaf of ``ray_ready``'s register   none
East condition              leaf of the interval output       none
=========================== ================================ ==========================

Scan
----

The new flops become scan flops, as every top flop is, with their scan enable taken through
one new buffer a leaf from the scan enable net of the flop that their run follows, and the
new clock gate's test enable on ``scan_mode``. The ``clk`` flops of the west are spliced
as one run into the chain of chains 0 to 8 whose hop passes nearest to them (130 flops,
so the longest chain goes from 5,313 to at most 5,443 against 5,850, within 3% of the
mean), the two port registers each into the chain whose hop passes nearest, and the
count registers into chain 9 (``pclk``, 286 to 350). A lockup latch goes where a hop into
or out of a new run passes between leaves and its estimated hold is under 10 ps, the
rule of release 1.1's stitching. The chain list is written anew and the scan shift check
runs on the ECO's netlist.

The new words cross from ``clk`` to ``pclk`` as the existing snapshot words do, held while
the count registers load behind the acknowledge synchronizer; the configuration lists
them beside the existing words.

Timing and route
----------------

The stage runs an incremental global route with the designed clock nets' wires detached,
as release 1.1's routes do, and an incremental detailed route, then extracts the layout as
sign-off does. Slew and capacitance are repaired on the new nets, and setup and hold in
each mode with release 1.1's margins, where they are missed. Repair may add buffers and
delay cells on any net, the anchor nets included, but does not resize or move start cells.

Targets
-------

- Cells added by the ECO at most 1.5 times the cells that the patch adds to the top's
  synthesis, counted by kind (logic, clock, hold, lockup, repeaters), with no start cell
  moved or removed.
- Hold at FF at least +3.9 ps in both modes, flat hold at least +4.6 ps, setup met at SS in
  both modes, and setup slack no more than 20 ps below release 1.1's +38.8 ps.
- Every chain passes the scan shift check, the longest has at most 5,850 flops, and
  chains 0 to 8 lie within 10% of their mean.
- The designed clock nets' wire within 1% of release 1.1's, skew, insertion and the
  partition pins' skew within their limits, no global-route overflow and no DRC from the
  router.
- The stage takes at most an hour on 8 threads, from release 1.1's routed database to the
  ECO's GDS, and repeats exactly at a pinned thread count.

Result
------

The stage as planned gave release 1.2's layout (runs/eco-1-2.rst): 813 cells added
against a bound of 1,258, no start cell moved, removed or resized, setup +38.0 ps and hold
+7.3 ps at sign-off, skew 58.1 ps, the designed clock nets unchanged, and 5,431 shift
cycles a pattern, in 103 s on 8 threads. Two points of the plan changed on the way
(runs/eco-1-1.rst): the new leaf buffers stand beside the leaves that they copy rather
than at their flops, and the new clock gate's leaves beside the gate. The east event's
repeaters stand at the planned points, and its wires run along the partitions' north
edge between y = 256.1 and 258.4 um, over their edge rather than in the margin above it.
