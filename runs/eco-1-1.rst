ECO 1, trials: repair on start nets, a sibling leaf's hold and the gated leaves' skew
=====================================================================================

These builds ran the ECO stage of ``flow/eco1`` on release 1.1's routed top (build
folder of the release run, final DEF SHA-256 ``8da3067d...``) with the patched RTL of
commit ``1a66e8a``, 8 threads. Each took under two minutes from the routed database to
the ECO's DEF. None of them is the layout of release 1.2 (``runs/eco-1-2.rst``); they are
kept because each changed the stage.

Trial A: repair on nets that the ECO does not touch
---------------------------------------------------

With only the start cells set dont_touch, slew repair on the global routes inserted 151
buffers in 142 nets, most of them existing nets into or over the partitions that the
router's repair reads with a tighter slew there. The ECO came to 868 cells. Setup fell to
+30.0 ps at SS on the router's extraction: the east condition's gate sat on the
``ivl_ready`` port net itself, ahead of the port's hold cell, and the extra load slowed the
existing path from ``ivl_ready`` into the interval output's clock gates.

Fixes: an anchor on an input port now follows the port's hold cells and input buffer and
joins the net after them, and nets that no new cell touches are dont_touch during slew
repair. Setup came back to +34.9 ps and repair added 109 cells.

Trial B: bookkeeping of the new cells
-------------------------------------

The route rounds read the list of new cells as Tcl lists, which took the backslashes out
of escaped names (``ray_starved\[0\]``), and setup repair took three new gates out while
rebuilding logic, which the start-cell check then counted as removed start cells. Both
were script faults: names are now read as text, and cells that repair removes leave the
list of new cells. No layout of this trial was kept.

Trial C: a sibling leaf's hold
------------------------------

The first complete build put each new leaf buffer at its flops' centre, up to 100 um
north of the parent net's other leaves. The wire that this added to the parent delayed
the leaves already on it, and a scan hop from ``u_down_bus`` into
``u_registers.counter[2][5]`` kept only 2.9 ps of hold at FF (release 1.1: +7.3 ps at
worst). Hold repair could not pad it, because every net that no new cell touched was
dont_touch.

Fixes: a new leaf buffer now stands beside the leaf that it copies, so that the parent
gains a short stub and the new leaf net carries the wire; and the nets are dont_touch only
for slew repair, so that timing repair may add cells on any net but the designed clock
nets. Hold at FF came back to +7.3 ps.

Trial D: skew of the gated leaves
---------------------------------

The clock tree check of that build failed: skew 103.8 ps at SS against the limit of
100 ps. The 64 new snapshot flops arrived at 586 to 588 ps, 50 ps after the existing
snapshot words (528 to 538 ps), because the new clock gate (ICGx1, beside the existing
snapshot gate) drove about 70 um of wire to leaf buffers at its flops. The gate's leaves
now stand beside it: those flops arrive at 519 to 520 ps, and the check passes with
58.1 ps of skew (release 1.1: 58.0 ps).

Trial E: a stronger repeater
----------------------------

The east event's repeaters are BUFx4; slew repair puts a buffer behind each, since the
segments run along the partitions' north edge and the router's repair holds nets over
blocks to a tighter slew. BUFx12f repeaters were tried and brought 114 repair buffers in
all against 109, so BUFx4 stays.

Not done
--------

No sign-off run was made on trials A to E; their figures are the router's and those of
the own clock tree check.
