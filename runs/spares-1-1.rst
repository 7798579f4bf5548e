Spares 1, trials: the flop's ties, locked fill, ideal clocks and the leaves' hold
=================================================================================

These builds ran early versions of the spares stage (``flow/spares``) on release 1.1's
routed partition (``build/partition/final.odb``) and, for the last one, on release 1.2's
top (``build/eco1/final.odb``), at 8 threads, in scratch folders. Each took under ten
seconds for the partition and about a minute for the top, from the routed database to
the extracted layout. None of them is release 1.3's layout (``runs/spares-1-2.rst``);
they are kept because each changed the stage or the plan.

Trial A: scan flops as spares
-----------------------------

The first plan took SDFHx1, the design's own register, as the spare flop, with its tie
in the row above its D and SI pins, both rows inside one row of gcells. After the
incremental global route, every logic cell's tie net stayed inside one gcell, but 26 of
the 38 flop tie nets spanned two:

::

    spares: tie net spare_c0_tie_0 spans 2 gcells
      guide M3 59280 9690 59850 10260
      guide M3 59850 9690 60420 10260
      guide M2 59280 9690 60420 10260
      pin spare_c0_clk_flop_0 D at 59292 9720 R0
      pin spare_c0_clk_flop_0 SE at 59292 9720 R0

The SDFHx1's SE pin runs 1.02 um along M2 and its SI pin reaches 0.59 um into the cell,
so the router's pin position for SE or SI falls in the next gcell column whatever the
tie's place. The spare flop is now DFFHQNx1, whose only data pin lies 0.23 to 0.29 um
from its west edge, with its tie abutting it like the gates'. A used spare joins a chain
through the group's AO22x1 and an INVx1 (the plan, Spare cells).

Trial B: fill locked under the spares
-------------------------------------

The stage locked every instance before it removed the fill, and fill removal passes over
locked cells, so the spares were placed over decap cells. Detailed routing then stopped
at 2,135 violations and the placement check listed every spare as overlapping a
``FILLER_*`` cell (DPL-0033). Fill is now removed first and the start cells are locked
after.

Trial C: ideal clocks in the partition's session
------------------------------------------------

The partition's session read its SDC before it set the flag that makes the constraints
propagate the clocks, so its extraction reported setup +38.7 ps at SS against the
release's +20.0 ps on the same layout. The flag is now set before anything is read, and
the session reads +20.0 ps.

Trial D: leaves rerouted and the leaves' hold
---------------------------------------------

With the spare flops' leaves stripped of their wires and routed again, 1,149 of the
2,825 wire segments of the 35 leaves changed, and hold at FF fell from +10.1 ps to
+9.0 ps on the router's extraction, first at an input port's register
(``down_data[103]`` into ``down_data_q[103]``), whose leaf took two spare flops, and then
at ``u_slab_test.work[11]``. At the top a rerouted gated leaf (``clknet_leaf_0__09105_``)
ran through four of the twelve gcell edges over x = 369 to 374 um that release 1.1's
designed branch already fills.

Fixes, each measured on the partition:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold at FF (ps)
     - Setup at SS (ps)
     - Leaf segments kept
   * - Leaves rerouted, two flops on the nearest leaf
     - +9.0
     - +20.1
     - 1,676 of 2,825
   * - Each flop on its own leaf, port registers' leaves last
     - +8.8
     - +20.1
     -
   * - Leaves keep their wires, the router adds the stubs
     - +9.0
     - +20.0
     - 2,804 of 2,825
   * - And leaves with under 15 ps of hold slack at FF taken after others
     - +10.1
     - +20.0
     - as above
   * - Release 1.1
     - +10.1
     - +20.0
     -

The leaves' hold margins come from a session of each mode on the released layout
(``flow/spares/leaves.tcl``): 168 of the partition's 343 leaves clock a register with
less than 15 ps of hold slack, since hold repair left most registers near its 10 ps
margin.

Scratch run: a spare flop with its clock pin tied
-------------------------------------------------

The request expected sign-off's constraint check to refuse a register with a tied clock
pin. One spare flop of the partition (``spare_m0_clk_flop_0``) was taken off its leaf and
put on its own tie net in a copy of the DEF, and a scratch configuration ran sign-off's
timing group on it (``--only timing``, outside the project's build folder). The
constraint and clock checks passed (19 of 19 and 10 of 10, 26,877 timed endpoints as
before); only the parasitics check failed, on the clock pin that the edit left unrouted.
With its D tied as well, the flop has no timed path, so the refusal was not seen. The
spare flops stay on their leaves all the same, since a used spare needs its clock and a
metal change can't bring one from a far leaf.

Not checked in these trials: sign-off of any trial layout, and the top's own timing
beyond the router's extraction.
