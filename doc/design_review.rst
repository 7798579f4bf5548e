Design review
=============

Before design work the plan was worked through case by case against the
requirements: area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R11 are the faults found then. Rows C1 to C7 were
found later, when changes to the architecture went through the same
review. Rows E1 to E5 came with the request for release 1.2's functional
ECO (two stall counters), and rows E6 to E17 from a review of the ECO's
plan (doc/eco1.rst) that was given only the requirements, the plan and the
request. Rows S1 to S7 came with the request for release 1.3's spare
cells, and rows S8 to S15 from a review of the spare cells' plan (the plan,
Spare cells) that was given only the requirements, the plan and the
request. Rows M1 to M7 came with the request for release 1.4's metal-only
ECO (the access error flag), and rows M8 to M15 from a review of the ECO's
plan (doc/eco2.rst) that was given only the requirements, the plan and the
request. That review read the plan, the connection list and the stage's
script as it stood after its first run to global route, before the first
full run of the stage. Rows G1 to G4 came with the request for release
1.5, the 1 GHz grade, from a review of the grade that was given the
requirements, the plan, the released records and the grade's two limits
files; row G5 was found in the grade's first bench run. Each row gives the failing case, the fix now in the
plan and the interface specification, and the run that covers it.

A serious fault loses data, hangs the cluster or makes a sign-off figure
wrong. A minor one leaves a budget or a plan short without a functional
failure. The bench runs are those of the cluster's testbench. The layout
runs are recorded in ``runs/``, and the table says where one has not been
made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - With one next-node address register, a popping ray's pointer and
       another ray's child address were due in it in the same cycle. One
       was lost, that ray never issued again, and after 32 lost slots the
       partition hung.
     - Serious
     - A next-node address table beside the banks, one 10-bit entry and a
       ready bit per slot, written by DECIDE. The scheduler issues only
       ready slots.
     - ``+test=random``, with descends and pops mixed at full rate and
       every ray checked for its last record in every partition
   * - R2
     - At one step per cycle, WRITE used the ray-state write port in
       every cycle while setup and popped entries needed it too. The step
       rate fell to about 0.73, and under backpressure a popped entry held
       in a register was overwritten and its subtree lost.
     - Serious
     - One ray-state write per step, in WRITE. The stack top is read in
       SLAB_B of every step, so the popped entry is written by the same
       step's WRITE and the separate pop stage is gone. Setup's write is
       settled in C2.
     - ``step_rate`` of ``+test=workload``, and ``+test=backpressure``
       with deep octrees compared record by record
   * - R3
     - Ten stepping rays sharing one issue per cycle each stepped every
       ten cycles, over the nine-cycle limit, and with 32 stepping, every
       32.
     - Serious
     - At most eight rays in the step rotation, oldest first, while the
       others wait. The five-cycle loop fits the rotation, so one step per
       cycle holds. Only cycles held by output backpressure are exempt.
     - RTL assertion of the nine-cycle rule, live in every run, and
       ``+test=workload``
   * - R4
     - A fifth push dropped the oldest entry, the root's, so a later
       restart had no root distances. The slot state has no room for
       them, and recomputing them on the shared multiplier would break the
       nine-cycle rule.
     - Serious
     - Stack row 0 keeps each ray's root entry for its whole life. Rows 1
       to 3 form a circular stack, and a restart pops row 0. No memory is
       added.
     - ``+test=overflow``, with one and two restarts of one ray and a leaf
       that ends at the resume distance
   * - R5
     - A legal load of addresses 0, 4, 8 and so on wrote bank 0 in each
       of 256 cycles, and every step that needed bank 0 held issue
       meanwhile.
     - Serious
     - Node loads are taken only while no ray is resident. A pending load
       stops ray intake, the cluster drains, and the writes follow. The
       end of a load is marked as in C1.
     - ``+test=node_load``, with a load offered in mid-traffic
   * - R6
     - The top opened its ports before partition 0 had left reset, so a
       ray reaching that partition's pins was dropped and its credit lost
       for good. A one-cycle reset pulse also cleared the credit counters
       before a returning credit arrived.
     - Serious
     - One reset tree of equal register depth to every partition and to
       the top's own logic, a reset stretched over many cycles, and ports
       that open only when every partition reports ``reset_done``.
     - ``+test=core_reset``, with a ray and a node write in the first
       cycle after the reset and a one-cycle pulse
   * - R7
     - ``presetn`` alone reset the control registers on ``pclk``, and the
       core took their reset values across the crossing, disabled intake
       and stopped.
     - Serious
     - The core's copy of ``CTRL`` is held in ``clk`` registers that only
       ``rst_n`` resets. It is loaded only by a completed write
       handshake, and the ``clk`` side realigns on an APB reset without
       loading.
     - ``+test=apb_reset``, with the record stream checked unchanged and
       an access in the first cycle after the reset
   * - R8
     - With a synchronous reset, ``ray_ready`` was still high at the edge
       that cleared the input register, so the ray handed over at that
       edge was lost.
     - Serious
     - The reset synchronizer captures ``rst_n`` at once, and the three
       handshakes close before the logic behind them is reset. C5 changed
       how they close.
     - ``+test=core_reset``
   * - R9
     - Interval outputs timed from an ideal clock at the pin seemed to
       miss by 75 ps.
     - None
     - No fault. Port budgets count from the mean clock arrival at the
       port registers, which the neighbours on the chip spine share, so
       the launch latency cancels. The plan now says so.
     - Sign-off timing of the top in ``func``: +141.0 ps at SS
       (run cluster-signoff-3), and flat timing +20.0 ps
   * - R10
     - The spine kept 30% of its tracks free only when M2 was counted,
       and M2 carries the rails and pin access.
     - Minor
     - Count M4 and M6 only, send the events as running sums, and address
       the down-bus by a 3-bit target and a broadcast bit (165 wires).
     - Global-route congestion map of the spine (runs cluster-spine-1 to
       cluster-spine-3): 48.5% free at the busiest cut once the event
       sums are added per column, the hops fenced and the top's chains
       stitched west to east
   * - R11
     - SRAM inputs need about 50 ps of hold at every corner, more than a
       flop's clock-to-output gives at the fast corner. One or two hold
       buffers on each of about 1,250 inputs had no place in the cell
       budget.
     - Minor
     - About 2,000 cells per partition are reserved in the cell count and
       the outline.
     - Hold-repair cell count of the routed partition: 1,629, with the
       kit's delay cells on the endpoints that miss (runs partition-route-4
       and partition-signoff-3; 3,456 in partition-route-3 before)
   * - C1
     - A gap in a node load let rays into a half-written octree. With the
       old node 5 still pointing to 9 and the new node 9 pointing to 5, a
       ray looped for ever and the cluster never drained.
     - Serious
     - Bit 63 of the node word marks the last write of a load. From the
       first write until that write has reached every partition,
       ``ray_ready`` stays low whatever ``nld_valid`` does.
     - ``+test=node_load``, with a load that has gaps and a ray offered
       in a gap
   * - C2
     - A new ray waiting for a seat had nowhere to keep its state.
     - Serious
     - Setup writes the new ray's state and stack row 0 in a cycle in
       which no step writes, and holds issue for one cycle when none comes
       within eight. The ray then waits resident.
     - ``+test=workload`` (32 rays resident, ``step_rate``) and
       ``+test=random``
   * - C3
     - A core reset during a node load left the partitions with
       different octrees, because the down-bus has one stage per column
       while the reset reaches every partition at once.
     - Serious
     - A core reset invalidates the octree, and ``ray_ready`` stays low
       until a complete new load.
     - ``+test=core_reset``
   * - C4
     - The top's IR analysis had no current for the partitions.
     - Serious
     - Each partition's own sign-off run gives its power, which sign-off
       adds to each instance of the hardened block at the top by default.
       The partition's SRAM power stands in its own limits.
     - The top's IR run: 0.844% VDD, 0.876% VSS (run cluster-signoff-3)
   * - C5
     - Gating by the reset drove asynchronous edges into the neighbours'
       logic through ``ray_ready``, ``nld_ready`` and ``ivl_valid``.
     - Serious
     - The reset is captured asynchronously but synchronized on assertion
       too. The handshakes fall from ``clk`` registers first, and the
       logic is reset one cycle later.
     - ``+test=core_reset``, with no handshake from the third edge after
       ``rst_n`` falls
   * - C6
     - Balancing the scan chains put the top's flops between partitions,
       so three partitions' scan inputs no longer follow the RTL's links,
       and a chain that passes from one clock leaf to another needs hold
       that the skew between the leaves may not leave.
     - Minor
     - The chains are stitched on the built tree by leaf, with a lockup
       latch where a hop would miss hold. The functional comparison holds
       the partitions' scan inputs at 0, since a partition reads them only
       while ``scan_en`` is 1.
     - Scan shift check on the routed top (5,313 shift cycles a pattern,
       97 latches); sign-off's rtl check (runs cluster-clock-route-1)
   * - C7
     - The designed clock trunk and H-tree were free to move in every later
       global route, and a new placement sent a branch round the die
       (125.1 ps of skew).
     - Serious
     - The designed nets are routed alone in a step of their own and kept,
       and the clock tree check fails when one grows over 10%.
     - Clock tree check on the routed top (runs cluster-clock-route-1)
   * - E1
     - Counting ``ray_valid`` high and ``ray_ready`` low shows the cycles in
       which rays waited on the cluster, never those in which the cluster
       could take a ray and none came. Runs with 20% and 0% starvation read
       the same.
     - Serious
     - ``RAY_STARVED`` counts ``ray_ready`` high and ``ray_valid`` low.
     - Bench, idle-then-offering snapshots in the workload and
       back-pressure runs; a copy with the condition inverted fails
   * - E2
     - Wrap at 2^32 can't be reached by a bench run, and the bench can't
       preload a counter.
     - Serious
     - The specification states the wrap, equivalence with the patched RTL
       covers the netlist, and the upper counter bits are listed as
       survivors that no run reaches.
     - Sign-off equiv of ``svot_cluster-eco1`` (runs eco-1-2); mutants
   * - E3
     - The reference model has no cycles, and a stall count depends on the
       merge's arbitration and on the snapshot's phase between ``pclk``
       and ``clk``.
     - Serious
     - The bench's own monitors of both port conditions are the reference,
       exact at snapshots after a steady stretch and within the specified
       window otherwise.
     - Bench, every snapshot of six runs
   * - E4
     - With ``ray_ready`` and ``ray_valid`` of different cycles, a ray taken
       in one cycle counts in the next.
     - Minor
     - The condition is formed in the cycle and registered.
     - Bench, exact counts at snapshots; equiv
   * - E5
     - The new westward net crosses the spine where it is full on every
       horizontal signal layer.
     - Minor
     - A repeater chain at the north ends of the margins and channels takes
       the net along the partitions' north edge, clear of the spine.
     - Route of the ECO: the wires run between y = 256.1 and 258.4 um, and
       the path has 383.7 ps of setup slack at SS (runs eco-1-2)
   * - E6
     - The plan named no test enable for the new clock gate and no scan
       enable for the new flops, so a chain would break in shift mode.
     - Serious
     - The gate's test enable joins ``scan_mode`` at the existing
       snapshot's gate, and the flops take scan enable through one new
       buffer a leaf from the flop that their run follows.
     - Scan shift check of the ECO's netlist (5,431 shift cycles)
   * - E7
     - Synthesis with inferred clock gating would gate each counter and
       could merge the new snapshot gate with the old one.
     - Serious
     - None needed: the synthesis infers no clock gates, and the one new
       gate comes from the RTL's ``gated_register``, kept as it is in both
       the reference and the block.
     - Synthesis reports (73 gates against 72); equiv
   * - E8
     - A new leaf buffer on a leaf's parent net adds wire and load there,
       and the leaves already on it arrive later.
     - Serious
     - The first trial put the new leaf buffers at their flops, and a scan
       hop into an existing counter on a sibling leaf kept only 2.9 ps of
       hold at FF, where release 1.1 had 7.3 ps at worst. The new leaf buffers now stand beside the
       leaf that they copy, and the new clock gate's leaves beside the
       gate.
     - Clock tree check of the ECO: skew 58.1 ps against 58.0, insertion
       536.5 ps against 536.2, designed nets unchanged (runs eco-1-1,
       eco-1-2)
   * - E9
     - Taking decap cells out and putting them back could count as moving
       start cells.
     - Serious
     - None needed: the frozen check on release 1.1's DEF with one decap
       removed and another moved passed its placement item. Filler and
       decap cells are taken out and put back.
     - Frozen check of ``svot_cluster-eco1``
   * - E10
     - The east event's delay was not budgeted, and on M2 a 135 um segment
       takes about 80 ps.
     - Serious
     - The plan gives the budget (about 0.9 ns for seven buffers and
       800 um), and repair sizes the chain.
     - 651 ps from clock to D at SS, 383.7 ps of slack (runs eco-1-2)
   * - E11
     - Writes to 0x02C and 0x030 must complete without ``pslverr`` too, as
       a write to any listed register that is not a handshake does.
     - Serious
     - The block clears the D input of ``apb_pslverr`` for any transfer
       that starts at those addresses and is not a handshake write.
     - Bench ``+test=registers`` (writes without ``pslverr``); equiv
   * - E12
     - The snapshot enables and the new words' crossing were not named.
     - Serious
     - The anchors name the existing snapshot gate's enable and the flops
       whose outputs make the count registers' load. The new snapshot
       words are listed with the existing ones as a qualified crossing.
     - Crossings and equiv of ``svot_cluster-eco1``
   * - E13
     - The west condition register is a port register, and on a new leaf
       its skew to the ray port registers would differ.
     - Minor
     - It stands beside ``ray_ready``'s register and hangs on its leaf; the
       east register hangs on the interval output's leaf.
     - Flat timing of the ECO (hold +7.3 ps at FF)
   * - E14
     - Existing nets gain loads, and their slew or capacitance may break a
       limit while start cells can't be resized.
     - Minor
     - Slew and load repair runs on every net that a new cell touches, the
       anchor nets included, with buffers only.
     - Electrical check of ``svot_cluster-eco1``
   * - E15
     - The latency from a port cycle to its counter decides the snapshot
       window.
     - Minor
     - The specification states the window from the two registers of the
       east event and the one of the west condition.
     - Bench, every snapshot of six runs
   * - E16
     - 130 flops in one chain could break the longest-chain bound or the
       balance.
     - Minor
     - Chain 8 goes from 5,300 to 5,431 flops and chain 9 from 286 to 350,
       2.1% from the mean of chains 0 to 8.
     - Scan shift check of the ECO's netlist
   * - E17
     - The block could take many SLVT cells, and the power virus hardly
       makes the counters count.
     - Minor
     - None needed for SLVT (7.2% of all cells). The counters add their own
       clock and leakage power only; IR is analysed again on the ECO's
       layout.
     - SLVT share check; ir of ``svot_cluster-eco1``
   * - S1
     - A spare flop with a tied clock pin is an unclocked register to the
       timer, which sign-off's constraint check reads, so the partition's
       release bars could not pass.
     - Serious
     - Each spare flop's clock pin is on a near leaf of its own clock, and
       D is tied. A scratch run of the constraint and clock checks on a
       partition with one spare flop's clock pin tied low passed both
       (runs/spares-1-1.rst): with D tied too, the flop has no timed
       path, so the refusal was not seen. The fix stands, since a used
       spare needs its clock and a metal change can't bring one from far.
     - Sign-off of both spares configurations
   * - S2
     - A top group 65 to 110 um from any ``clk`` leaf would need a stub of
       about 45 ps, past the 2 ps bound on insertion and skew.
     - Serious
     - Only groups with a leaf within 15 um carry flops, and registers,
       not all cells, set the flops' 30 um rule. Six top groups carry
       none.
     - Clock tree check against release 1.2
   * - S3
     - A trial on the spares configurations (except ``spare_*``, start
       before the spares) passes even if it resizes a spare, and fails on
       moved fill.
     - Serious
     - The trial has its own configuration on release 1.3's DEF with
       ``base_layers`` and no except, and touches no fill.
     - The trial's frozen run
   * - S4
     - Where the spine is full on M2, M4 and M6, a fix from a group 28 um
       away needs two more wires across full cuts.
     - Serious
     - Groups s06 and s10 stand inside the full stretches, each tie
       against its inputs, and the top's trial uses s06.
     - The trial's global route
   * - S5
     - The partition GDS has four checksums in four manifests with one DEF
       and database.
     - Minor
     - Rebuilds are compared on the DEF and the database, and the spares
       stage writes its GDS without time stamps.
     - The release run's checksums
   * - S6
     - The plan put the banks 16.2 um up with a 1.08 um halo, and the
       floorplan script uses a 2.16 um south channel and halo.
     - Minor
     - The plan follows the layout.
     - The plan beside the partition's picture
   * - S7
     - A used spare flop left out of a chain fails the scan shift check.
     - Minor
     - The check tells an unused spare from a missing member, takes a used
       one that a change names, and the plan says how a used one joins a
       chain.
     - The scan shift check's bad case
   * - S8
     - A 15 um stub at 0.41 ps/um (110 um for 45 ps) would move a leaf by
       about 6 ps, three times the 2 ps bound, and more with two flops on
       one leaf.
     - Serious
     - The 45 ps is the far sink's own delay along the stub. The leaf's
       other sinks see only the added load (0.47 fF and the stub's wire),
       well under 1 ps on the tree's drivers. The leaf now keeps its wire
       and gains only the stub, the plan takes leaves with hold margin
       first and puts each flop on its own leaf where it can. The clock
       tree check measures the change.
     - Clock tree checks of both levels against release 1.2
   * - S9
     - Removing all fill and placing it again would fail the stage's own
       check and the frozen placement item, and the names were not given.
     - Serious
     - No fault: the stage's check and sign-off's placement item compare
       the start cells other than fill, as release 1.2's ECO showed when it
       replaced the fill. Fill and decap are placed by fill placement and
       named ``FILLER_*``. The names are now in the plan. Only the trial
       keeps ``base_layers``.
     - Frozen check of both spares configurations
   * - S10
     - The scan shift check would fail a change that leaves a used spare
       out of the chains, which the plan allows, and the coverage left out
       the flop's QN side.
     - Minor
     - The check takes a used spare that the change names, and the plan
       states both the capture of D and the control of the logic behind QN.
     - The scan shift check on a named spare
   * - S11
     - A spare flop joined into a chain between two leaves has no lockup
       latch and may miss shift hold.
     - Minor
     - The plan joins it at a hop between two members on its own leaf.
     - Release 1.4 (runs/eco-2-2.rst): the flag register joins chain 9 on
       ``clknet_leaf_12_pclk`` between two members of that leaf, with
       +25.9 ps of shift hold at FF into the next member
   * - S12
     - Three of six top groups without flops were not named, nor whether
       s06 and s10 carry flops, nor that the spares keep off the spine's
       budgeted tracks.
     - Minor
     - The plan names all six, gives s06 and s10 their flops on leaves
       within 1 um, and keeps tie nets in one gcell on M1 to M3.
     - Spare cell check; global route of the top's stage
   * - S13
     - The spine groups' spacing, 35 to 40 um, can't hold with s06 at
       246 um and sixteen groups on a 542 um die.
     - Minor
     - The plan gives every group's place. The spine groups stand at most
       40 um apart.
     - Spare cell check, cell reach
   * - S14
     - The tie rule was shown only for the flop. A cell whose farthest
       input is over 0.57 um from the tie would break it.
     - Minor
     - The plan gives the widest pair (0.455 um, XOR2xp5), and the stage
       places each pair by the pins of its own cell.
     - Spare cell check, tie nets in one gcell
   * - S15
     - The 30 um rule couldn't be checked from the plan, which gave no
       coordinates or distance measure.
     - Minor
     - The plan gives every group's place and the measure, a straight line
       to the mean of the group's cell centres.
     - Spare cell check, cell reach
   * - M1
     - The scan shift check followed chains only through buffers and
       inverters to an SI pin and counted a DFFHQNx1 as unscanned, so the
       planned hop through the AO22x1 would read as a broken chain.
     - Serious
     - The check learns the spare scan mux: an AO22 whose scan leg is gated
       by the hop's own SE net, the other leg by an inverter of that net,
       driving only the spare flop's D. Legs swapped, an SE from another
       branch, a wrong inverter input, a second load and a used spare flop
       outside the chains each fail.
     - Scan shift check on release 1.4's netlist; its good case and five
       bad cases (``make check-bad-inputs-scan-mux``)
   * - M2
     - The spare check rejected a used spare (an input off its tie, an
       output that drives, a tie without load or wire) and then counted its
       group incomplete, so no own check could pass; the hand-off's list
       had no used column.
     - Serious
     - The check reads the connection list, checks each listed pin against
       the DEF, reports used cells and cut ties, fails on a rewired spare
       that the list does not name, and adds a ``used`` column.
     - Spare check on release 1.4 and its bad case
       (``make check-bad-inputs-spares-used``)
   * - M3
     - A write-one-to-clear would read ``apb_pwdata[5]``, a port without a
       port buffer since release 1.0, which a metal-only change can't add.
     - Serious
     - Any write to ``STATUS`` clears the flag, as a write to ``SNAPSHOT``
       takes any value, so no new port is read.
     - Sign-off's electrical check of ``svot_cluster-eco2``
   * - M4
     - Three sentences of the specification (an unlisted access and a
       refused ``CTRL`` or ``SNAPSHOT`` write change nothing, and a write
       to a read-only register changes nothing) contradict the flag.
     - Serious
     - The sentences are reworded, and ``STATUS`` is given its new access.
     - The patched bench, written from the reworded specification
   * - M5
     - A set and a clear can't meet in one cycle, so "set wins" can't be
       tested and its mutant is equivalent.
     - Minor
     - The specification says why (Access error flag). Sign-off's draw
       did not take the mutant; it is planted by recipe and proved
       equivalent to the patched register file, and a mutant that drops
       the clear is rejected by the same job.
     - ``make mutant-equiv-eco2`` and ``make mutant-equiv-eco2-bad``
   * - M6
     - A clear in the first cycle after the APB reset can't fail, since
       that reset has already cleared the flag.
     - Minor
     - After the APB reset the first access is a refused one that sets
       the flag; after the core reset the first access clears a flag set
       before it.
     - The patched bench
   * - M7
     - The scan target had no case for a flop left out of the chains.
     - Minor
     - The target names both cases: the flop in chain 9 with the list
       changed by one, or every chain as release 1.3's with the flop
       named to the check and its coverage listed as open.
     - Scan shift check and the release's targets
   * - M8
     - The stage reroutes every tapped net whole, and the plan timed only
       paths through the new nets, so the existing paths on the tapped
       nets (``apb_pwrite`` behind its buffer, ``apb_rst_n``, ``scan_en``,
       the outputs ``apb_pready`` and ``apb_pslverr``) had no figure.
     - Serious
     - Every load of every tapped and new net is timed on release 1.3's
       and release 1.4's extracted layouts in both modes, and the targets
       fail on a slack below zero or a hold loss over 2 ps on a tapped
       path. The stage's estimate covers the tapped loads too.
     - ``make check-targets-eco2``, tapped and new paths in both modes
   * - M9
     - The new paths were timed in functional mode only, so the shift path
       through the AO22 into the flag register had no hold figure.
     - Minor
     - Both modes are timed on the extracted layout, and sign-off's shift
       mode covers the hop.
     - Targets' new paths in shift mode; sign-off's slack in shift mode
   * - M10
     - The stage's congestion report was not compared with release 1.3's,
       and nothing failed the stage if a designed clock net moved.
     - Minor
     - The targets compare the report's edges with release 1.3's and fail
       on a new one; the stage stops if a designed clock net is rerouted
       or moved.
     - Targets' global-route overflow; the stage
   * - M11
     - No repeat run showed that the stage repeats exactly at its pinned
       thread count.
     - Minor
     - The stage runs at 8 threads from make, and ``make eco2-repeat``
       runs it again in a folder of its own and compares the database,
       DEF, netlist and SPEF byte for byte.
     - ``make eco2-repeat``
   * - M12
     - The stage did not require that every existing net joined is listed
       as tapped, that every tap is used, or that a spare input leaves its
       own tie.
     - Minor
     - The stage stops on each of these, before any edit.
     - The stage
   * - M13
     - The read term used a NOR2 of wm4 although wm3's second NOR2 was
       free, which sent two nets 29 um to wm4 and back.
     - Minor
     - The read term's NOR2 is wm3's; only its AO21 is wm4's.
     - Connection list; spare check's used cells
   * - M14
     - The plan described the start tap only as the transfer's start and
       the APB reset, while its cone also holds ``apb_psel``, ``waiting``,
       ``apb_pready`` and the APB reset synchronizer's stages.
     - Minor
     - The plan lists the cone; sign-off's equivalence with the patched
       RTL's synthesis confirms the tap.
     - Sign-off's equiv check
   * - M15
     - The plan left out the checks' changes, the sign-off configuration,
       the Liberty arcs of the rerouted outputs, spares by kind and group,
       the clock wire, IR and the stage's time budget.
     - Minor
     - The plan gives each, or points to where it stands.
     - The plan (doc/eco2.rst)
   * - G1
     - The flat timing of release 1.4 sits 8.6 ps below the partition's
       worst, on a path that neither level reports as its worst, so both
       levels could close at 1 GHz while the flat timing fails.
     - Serious
     - The path is named on release 1.4 (the slab test, ``work[8]`` to
       ``decide_leaf``), 8.2 ps of the offset traced to the partition's own
       extraction, and each level closes above its offset: the partition at
       +10 ps, the top at +20 ps (the plan, 1 GHz grade).
     - Flat timing check of the 1 GHz grade and the grade's targets
   * - G2
     - A later clock at ``u_node_load.ready_q`` can't close the 73 ps that
       ``nld_valid`` would miss at 1 GHz: the register drives ``nld_ready``,
       port registers stay within 50 ps of their mean arrival, and a later
       clock takes the same from its hold at FF.
     - Minor
     - The cause is the hold cells on the port net, ahead of its fan-out.
       The grade meets the inputs' hold at the register pins that miss it,
       and holds the port nets for the router's own hold repair.
     - Sign-off's slack and clocks checks of ``svot_cluster_1ghz``
   * - G3
     - The 900 MHz configurations' power window (2,612 to 5,388 ns) runs
       into the snapshot and the drain at 1.0 ns, which would understate
       logic power and IR drop.
     - Minor
     - The 1 GHz configurations take 2,401 to 4,900 ns from the 1.0 ns
       bench's own window figures.
     - ``make check-power-window-ghz``, with the 900 MHz window as its bad
       case
   * - G4
     - The interface specification gave only the 900 MHz period.
     - Minor
     - It gives the core period of each grade.
     - The interface specification, Ports
   * - G5
     - At 1.0 ns the locked bench's ``access_error`` run starts a ``STATUS``
       write 0.08 ns before a rising ``pclk`` edge. The slave clears the flag
       there as specified, but the bench's monitor, which samples at falling
       ``pclk`` edges, misses so short a setup phase and fails the run.
     - Serious
     - None in the design. The bench's monitor is corrected by its own
       patch after release 1.4's bench patch (``eco/tb3.patch``): it takes
       the bus at rising ``pclk`` edges with the values that the slave
       takes there, and each run checks that it saw every transfer and
       every ``STATUS`` write that the master completed. The fault was
       latent in release 1.4's bench at 1.111 ns.
     - Runs ghz-bench-1 and ghz-bench-2: ``access_error`` at 0.95 to
       1.2 ns, the whole bench at 1.0 and 1.111 ns, release 1.3's RTL and
       six broken copies failed at both, two bad monitors failed at
       1.0 ns (``make checks-ghz``); sign-off's bench, gatesim, coverage
       and mutants of both 1 GHz configurations
