Plan
====

Varazzene-SVOT is the sparse voxel octree traversal cluster of a
neural-rendering accelerator, and the chip carries four of them. The
cluster takes rays on its west edge, walks each one through a coarse
occupancy octree of 1,024 nodes and sends the occupied leaf intervals
along the ray to the sampling stage on its east edge. What is seen at the
ports and registers is in the interface specification. This plan covers
how the cluster is built, floorplanned, clocked, powered, timed and
verified.

The cluster is eight identical partitions in two rows of four around a
central spine. Each partition keeps its own copy of the octree and steps
its rays independently. The spine carries the top logic: a ray
distributor and the node-load broadcast on one down-bus, an interval merge
chain, and the registers. We build it in ASAP7 for 900 MHz at the slow
corner and sign it off for static IR drop under a power-virus load.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``svot_cluster``
   * - Partition module and sign-off level, hardened once and placed eight
       times
     - ``svot_partition``
   * - Partition instances
     - ``u_partition_0`` to ``u_partition_3`` in the north row and
       ``u_partition_4`` to ``u_partition_7`` in the south row, both west
       to east
   * - Core clock port and SDC clock
     - ``clk``, 1.111 ns
   * - APB clock port and SDC clock
     - ``pclk``, 10 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low, asynchronous at
       the pins
   * - Timing modes
     - ``func``, and ``shift`` with ``clk`` and ``pclk`` both at 10 ns
   * - Sizing parameter
     - ``CHILDREN_PER_STEP``, see `Planned figures`_

Each level has its own sign-off limits in ``signoff/``, named after the
level.

Partition
---------

A partition holds up to 32 rays. At most eight of them are seated in the
step rotation at a time, taken oldest first, and the others wait resident
for a seat. With eight seated rays the partition does one traversal step
per cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ray_setup``
     - Input queue, slot allocation, and the root entry and
       exit per axis from the reciprocal direction. One shared pipelined
       multiplier forms the six products, so setup takes one new ray per
       eight cycles.
   * - ``ray_state_store``
     - 32 slots of 220 bits (of 230) in five ``fakeregfile_32x46``.
   * - ``step_scheduler``
     - The eight-seat rotation, oldest ray first, and the next-node address
       table (32 entries of 10 bits with a ready bit each) beside the node
       banks, written by DECIDE.
   * - ``node_fetch``
     - Four ``fakeram_256x64`` node banks selected by node address bits
       [1:0], the bank mux, and node writes from the down-bus.
   * - ``slab_test``
     - Entry and exit of all eight children from the parent's per-axis
       distances by halving, the hit mask, the visiting order (child index
       XOR the direction sign bits) and the first hit at or after the
       ray's cursor.
   * - ``step_control``
     - Leaf (emit an interval), inner child (push and descend), none left
       (pop, restart or finish), and the next-node address.
   * - ``restart_stack``
     - Four 192-bit rows per ray in three ``fakeregfile_128x64``. Row 0
       holds the root entry for the ray's whole life. Rows 1 to 3 are a
       circular stack whose oldest entry is dropped on overflow.
   * - ``interval_queue``
     - Output queue toward the merge, with space reserved when a step
       issues.

Step pipeline
~~~~~~~~~~~~~

The pipeline below is the reference. Work may move between stages, but
two latencies are fixed:

- A ray's next step issues at most nine cycles after its previous one,
  apart from cycles held by output backpressure.
- The next-node address (child base plus the population count of the
  masked child mask, with bank decode) is computed and registered at the
  node banks in one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - ISSUE
     - The head of the ready queue (seated rays in the order they became
       ready) picks the slot. Its table entry drives the bank enable and
       row, and the ray state of the slot is read.
   * - 1
     - FETCH
     - Bank read, 4:1 bank mux, node register. Ray state register, from
       the macros, the write bypass or a new ray's start values.
   * - 2
     - SLAB_A
     - Per-axis midpoints and the 24 pairwise order tests between the
       axes' candidate bounds.
   * - 3
     - SLAB_B
     - Each child's entry and exit by selection, the hit mask (child
       present, entry below exit, exit beyond the resume distance),
       visiting order and the first hit from the cursor. The stack-top
       read is issued.
   * - 4
     - DECIDE
     - The stack top returns. Leaf, descend, pop, restart or finish. The
       next address, or the popped entry's pointer, is registered in the
       slot's table entry, and the slot goes back on the ready queue.
   * - 5
     - WRITE
     - Ray-state write of the new current node, stack push, interval into
       the queue.

Every kind of step can issue again at cycle 5, so a ray's loop is five
cycles. The rotation visits each of the eight seats once every eight
cycles, which covers the loop with three cycles to spare and gives each
seated ray a step every eighth cycle. The one cycle that setup may hold
issue (below) stretches a gap to nine, which is still within the rule. An
RTL assertion checks the rule in every bench run.

Because the stack top is read in SLAB_B of every step, a pop needs no
extra cycle. Its entry becomes the ray state written by the same step's
WRITE. A push lands at least three cycles before the same ray's next
stack read, which an RTL assertion checks, so the macros' same-address
behaviour is never relied on. A ray-state read of the slot that WRITE is
writing in the same cycle takes the write data through a bypass on each
macro port.

New rays
~~~~~~~~

Setup writes a new ray's distances and id and its stack row 0 in a cycle
in which no step writes them: a leaf step writes only the control slice,
and a final or empty step writes nothing. When no such cycle comes as the
ray is ready, setup holds issue for one cycle to make one, at most once
every nine cycles, not counting cycles of output backpressure, so that no
rotation of the seats takes two holds and no seated ray misses the
nine-cycle rule. The
ray then waits resident, in a wait queue of 32 slots, until a seat frees.
Once all 32 slots are full no hold is needed, because the finishing step
that frees a slot also frees the write port. The shared multiplier can
start a ray every six cycles, so setup catches up after a wait; the top's
distributor still limits the average to one ray per eight cycles per
partition.

A ray that arrives while all 32 slots are busy stays in the input queue,
and its credit is returned only when it leaves the queue.

Node writes reach the banks only while the cluster holds no rays, so they
never meet a step's read.

Partition ports
~~~~~~~~~~~~~~~

All ports are on the south edge (the spine side) and registered at the
pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Note
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous, from the top's reset tree
   * - ``reset_done``
     - out
     - 1
     -
   * - ``down_valid``, ``down_node``
     - in
     - 1
     - Node write when ``down_node`` is 1, else ray
   * - ``down_data``
     - in
     - 160
     - Ray, or node write with the word in [63:0] and the address in
       [73:64]
   * - ``ray_credit``
     - out
     - 1
     - One pulse per freed input-queue entry (depth 4)
   * - ``ivl_valid``
     - out
     - 1
     -
   * - ``ivl_data``
     - out
     - 88
     -
   * - ``ivl_credit``
     - in
     - 1
     - One pulse per freed entry at the next merge hop (4 credits)
   * - ``count_steps``, ``count_restarts``, ``count_rays_done``
     - out
     - 4 each
     - Running sums modulo 16
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -

Memories
--------

Every SRAM sits behind a wrapper (``node_bank_ram``, ``ray_state_ram``,
``stack_ram``). The two-port register files have write masks, which the
wrappers tie high.

.. list-table::
   :header-rows: 1

   * - Macro
     - Per partition
     - Holds
     - Organization
     - Size (um)
     - Area each (um²)
     - Power each (mW)
   * - ``fakeram_256x64``
     - 4
     - Node banks
     - Bank is node address [1:0], row is [9:2], one 64-bit node word a
       row
     - 16.72 x 42.0
     - 702.24
     - 1.6
   * - ``fakeregfile_128x64``
     - 3
     - Restart stack
     - Row is slot x 4 + entry, one 192-bit row across the three
     - 8.36 x 33.6
     - 280.90
     - 0.9
   * - ``fakeregfile_32x46``
     - 5
     - Ray state
     - Row is slot, one slot across the five (220 of 230 bits used)
     - 6.08 x 16.8
     - 102.14
     - 0.6

The twelve macros of a partition cover 4,162.37 um², and the cluster holds
96. The powers are estimates.

.. list-table:: Slot state in the five ray-state macros
   :header-rows: 1

   * - Field
     - Bits
     - Macros
   * - Distances of the current node (6 x 28)
     - 168
     - slices 0 to 3
   * - Ray id
     - 16
     - slices 0 to 3
   * - Cursor (0 to 8)
     - 4
     - slice 4
   * - Resume distance
     - 24
     - slice 4
   * - Stack control (depth 2, dropped 1, top row 2)
     - 5
     - slice 4
   * - Direction signs
     - 3
     - slice 4

The current node lives in the next-node address table, not in the macros,
and a new ray's control fields come from a per-slot flag and its sign bits
in flops until its first step writes them.

.. list-table:: Stack row, 192 bits
   :header-rows: 1

   * - Row
     - Contents
   * - 0
     - Root distances (168 bits), rest zero
   * - 1 to 3
     - Node (10), distances (168), cursor (4), 10 bits unused

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Place
   * - ``ray_distributor``
     - Ray input register at the west edge, one credit counter per
       partition input queue, round robin over the partitions that have
       credit
     - West margin
   * - ``node_load_broadcast``
     - Node writes onto the down-bus, sent to all eight partitions, and
       the load-end and octree-valid tracking
     - West margin
   * - ``cluster_registers``
     - APB3 slave on ``pclk``, control and status, the counters and their
       snapshot handshake, the core's copy of ``CTRL``
     - West margin
   * - ``spine_down_bus``
     - One register stage per column
     - Spine
   * - ``interval_merge``
     - A merge stage per column with credits at every hop, and the output
       register
     - Spine, east end
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``
     - Wrappers, also used in the partitions
     - Where used

The spine
~~~~~~~~~

Rays and node writes share one pipelined down-bus of 165 wires from west
to east: 160 payload bits, the kind bit, a 3-bit target and a broadcast
bit. Each column stage registers the bus and drives the down-bus ports of
its two partitions.

The interval merge is a chain along the spine from west to east too.
Each column merges its two partitions and the stream arriving from the
west through round-robin 2:1 arbiters into one hop register toward the
next column. Every hop holds four entries per input and returns a credit
per freed entry. The east end holds the output register toward
``ivl_ready``.

Going west, the spine carries the ray credits, the event sums, the
combined ``reset_done`` and a pulse per accepted interval for the
``INTERVALS_OUT`` counter. Each column stage adds its two partitions'
event sums to the sum arriving from the east, modulo 16. The partitions
together raise at most eight of each event in a cycle, fewer than 16, so
the running sum that reaches the west margin still gives each cycle's
increment.

Every functional signal along the spine is registered once per column.
The longest ray-credit loop (column 3) is then about eleven cycles, and
four credits carry about 0.36 rays per cycle into a partition, well above the
one ray per eight cycles that its setup takes.

Clocking
--------

``clk`` enters at the southwest corner from the chip's clock spine. A
designed trunk runs north through the west margin to the spine and east
along it to the middle of the spine, between columns 1 and 2. There it
splits as an H-tree to four column taps. Each tap sits in the spine at its
column's centre and feeds the two partition clock pins that face each
other across the spine, and the top's local trees of that column. The
west margin's registers hang off the tap of column 0, and the output
stage off the tap of column 3.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Figure
   * - Insertion, ``clk`` pin to any register or macro clock pin
     - 595 ps at most: 340 ps to the partition clock pins, 215 ps inside a
       partition, 40 ps in reserve
   * - Skew inside a partition
     - 80 ps, built to 55 ps
   * - Skew across the cluster, all sinks, flat
     - 100 ps, with the partition clock pins within 20 ps of each other

The trunk is about 401 um from the corner to the middle of the spine, and
the branches add one column pitch (132.4 um) and half of one (66.2 um) to
every tap, then 6 um to the partition pin. The budget to the partition pins
therefore covers about 606 um of buffered wire. The trunk and the tree are on M7 (vertical legs) and M6
(along the spine). They are routed alone, ahead of every other net, in a
step of their own after the tree is built, so they take straight tracks
through the spine, and every later route keeps their wires. The clock tree
check compares each of these nets' wire in the final layout with that
step's, and fails on growth over 10%.

The top's local trees are built from each tap to the same insertion as the
partition's own tree, so that the top's registers on the spine and the
partitions' registers share one mean arrival. Insertion and skew count
flop and macro clock pins at every corner and are measured by our own
scripts on flat timing.

``pclk`` has a small tree of its own in the west margin. In ``shift`` both
clocks run at the shift period and never meet in a chain.

Reset
-----

Each domain has its own ``reset_sync`` in the west margin. It captures
the pin asynchronously, so a short pulse is seen, and synchronizes both
the assertion and the release into its clock. The port enable falls first
and closes ``ray_ready``, ``nld_ready`` and ``ivl_valid`` from ``clk``
registers. The logic reset follows and is stretched as the interface
specification requires (section Resets). The APB side's synchronizer takes
its second stage on the falling edge of ``pclk``, so that its port closes
before the setup phase of a transfer that the master starts just after a
pulse that no rising edge saw. The first stage feeds only that stage.

The core reset then reaches the top's own logic and every partition
through a tree of four register stages to each destination, with padding
registers in the nearer columns. All logic therefore leaves reset in the
same cycle, at least one cycle after the ports closed. Each partition
raises ``reset_done`` when its logic is out of reset, the spine ANDs these
westward, and the ports reopen only when all eight have reported. After a
core reset the octree is invalid, so ``ray_ready`` stays low until a
complete node load has been written.

``rst_n`` alone resets the core and leaves the APB slave answering.
``presetn`` alone resets the APB slave and the count registers. The core's
copy of ``CTRL`` lives in ``clk`` registers that only ``rst_n`` resets,
and it is loaded only by a completed write handshake, so an APB reset
can't change the core's settings. The synchronizers that carry the
handshake's acknowledge and the ``STATUS`` bits into ``pclk`` have no
reset, so a transfer held through an APB reset reads the core's state.

Test
----

The design is full scan, with clock gates (``ICGx*`` behind
``clock_gate``) and no chain crossing a clock domain. ``scan_mode`` holds
the clock gates open and lets ``rst_n`` and ``presetn`` bypass the reset
synchronizers. The registers of ``reset_sync``, among them the capture
flops, which have no scan twin, and the first stage of every ``sync_cell``
stay out of the chains (37 registers in the top), because shifting through
them would toggle the resets or sample a crossing. ``scan_en`` selects shift and gets
its own buffer tree. It is timed in ``shift``, from the budgets of both shift
clocks, and held at 0 in ``func``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]``, then segment ``k`` of ``u_partition_0``, 4, 1, 5,
       2, 6, 3 and 7 in that order, with a share of the top's ``clk`` flops
       between the columns, then ``scan_out[k]``
   * - 8
     - ``clk``
     - The rest of the top's ``clk`` flops, west to east
   * - 9
     - ``pclk``
     - The top's ``pclk`` flops in the west margin

The partition order zigzags across the spine column by column, so each
chain moves east once and a column boundary carries each chain once.
Inside a partition the eight segments are stitched by location after the
first global placement and balanced to within one flop. The SRAMs are
outside the chains.

The top's chains are stitched again in the clock tree stage, once the
local, gated and ``pclk`` trees are built and before any timing repair
(``flow/cluster/scan_order.tcl``). The flops of one clock leaf within one
stretch of the spine between two cuts form a run, so that neighbours in a
chain share a leaf. A run snakes through strips 0.54 um wide across the
spine, and within a stretch the chain takes the run with the nearest end
next, where a step along the spine counts four times one across it. The
spine's tracks along x are the scarce ones (M4 and M6 about 63% used,
M3 and M5 about 27%). Stretches go west to east, so every chain crosses
each spine cut once and each cut carries ten scan wires, within its
budget.

Runs are dealt west to east to the ``clk`` chain that is furthest behind
its share, with the partitions' flops counted, so chains 0 to 8 end within
a few flops of each other. Chains 0 to 7 take no run west of
``u_partition_0``: their scan input then reaches a partition first, whose
own tree gives the port's hold a margin that a top flop there lacks.

Where a chain passes from one clock leaf to another, the hop is timed
before any repair. It takes a lockup latch (``scan_lockup_N``, DLLx1,
transparent while its clock is low) only where its hold would fall below
10 ps on placement estimates. The latch is clocked from the launching
flop's leaf and placed beside it, and holds the bit for half a shift
period, so that the hop's hold no longer depends on the skew between the
leaves, and no hop needs delay cells. Hops between leaves of one branch
mostly meet hold as they are, and a latch there would cost power in
functional use, where it is clocked too: with a latch at every leaf change
the chains held 633 (``runs/cluster-scan-2.rst``), and with latches only
where needed they hold 97. A hop into or out of a partition takes a latch
only where it misses hold, because a latch behind a partition would hang
on the column's tap, well ahead of every register, and would stand out in
the clock tree's figures. None does: the worst of the 88 such hops has
+8.2 ps at FF. Chain 9 stays on its own: it is on ``pclk``, and at 286
flops it never sets the test time.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0 to 7
     - 5,300 to 5,313
     - 1 to 3
   * - 8
     - 5,300
     - 81
   * - 9
     - 286
     - 0

The tester shifts all chains together, so a pattern takes as many shift
cycles as the longest chain has flops: 5,313 (release 1.1).
The clock tree stage writes the chains, lockups and partition passes to
``build/cluster/scan_chains_cts.txt``, and the scan shift check compares
every chain of the routed netlist with that list.

Floorplan
---------

Planned figures
~~~~~~~~~~~~~~~

The first estimates below sized the plan. Each has been replaced by the
design as frozen, and the derivations below use the frozen values. Cell
counts are from synthesis at the RTL freeze and from the placed layouts of
``make signoff`` run 4 (``runs/``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - As frozen
   * - Partition cells, with scan flops and the hold reserve
     - 26,000, of which 2,000 are hold buffers
     - 16,317 from synthesis, 19,903 placed with the scan flops, the
       clock tree and the hold cells
   * - Top cells of its own
     - 15,000, of which 4,000 in the west margin
     - 16,956 from synthesis, 25,676 placed with 667 hold cells and 97
       lockup latches (30,824 with 6,066 hold cells in release 1.0)
   * - Mean standard-cell area
     - 0.14 um²
     - 0.182 um² (2,973.3 um² over 16,317 partition cells, LEF areas)
   * - ``CHILDREN_PER_STEP``
     - 8 (4 is accepted, where a node step takes two cycles and the step
       rate halves)
     - 8
   * - Partition outline
     - Core 120.15 um square, die 122.31 um square
     - Core 116.208 x 116.640 um, die 120.528 x 120.960 um (14,579 um²)
   * - Top die
     - 516.24 x 256.62 um
     - 542.052 x 262.440 um (142,256 um²)

The partition is smaller than the first estimate because its logic is
smaller than that estimate assumed, at the largest ``CHILDREN_PER_STEP``.
The slab test forms the children's entry and exit by halving the parent's
distances, with no multiplier per child, and the ray state and the restart
stack are held in macros, not in registers. Nothing was added to reach the
estimate, and the outline is derived from the measured cells.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is near square at 54% utilization, counting standard cells,
the hold reserve and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - Twelve macros, from the memories table
     - 4,162.4
   * - Standard cells at synthesis (LEF areas)
     - 2,973.3
   * - Hold reserve, 2,000 cells of a BUFx2's size
     - 145.8
   * - Cells, reserve and macros
     - 7,281.5
   * - Core at 54%
     - 13,484.3

The core is taken up to the grid of the macro origins (0.432 um by
2.16 um), which gives 116.208 x 116.640 um (13,554.5 um², 53.7%). A margin
of 2.16 um on each side keeps cells and macros off the boundary where the
top's wires land on the pins. The die is then 120.528 x 120.960 um. After
layout the core is at 55.5%, with the scan flops, the clock tree and the
hold cells.

Inside the partition (spine side south):

- The four node banks stand in two columns of two, 26.48 um apart, facing
  a central channel that holds ``slab_test``, ``step_control`` and the
  next-node address table. The west column is mirrored (MY) so that all
  bank pins face the channel, which keeps the bank mux and the
  next-address loop short.
- The lower banks start 4.32 um above the south edge, on the 2.16 um core
  margin and a 2.16 um south channel that is the halo alone. Setup, the
  input queue, the interval queue and the pin registers are placed beside
  the banks, at the south ends of the central channel and of the flanks,
  next to the pins.
- The five ray-state macros sit along the north edge near the scheduler,
  in two back-to-back pairs and one single macro, so that every pin edge
  faces a cell region.
- The stack macros stand on the flanks against the core edge, two on the
  west (mirrored) and one on the east, pins facing the logic.
- Each macro has a 2.16 um halo. Any row segment left beside a halo is at
  least 14 um long, because shorter rows get no tap cells and the cells
  there would sit farther than the kit's tap distance.

The macros are placed by a script that finds them by query and applies
these rules.

.. figure:: images/partition_routed.png

   The routed partition of release 1.6's 900 MHz grade with its spare
   cells, spine side south (drawn in run release-1.6, ``make
   doc-pictures``): four node banks in two facing
   columns around the step logic, ray-state macros along the north edge,
   stack macros on the flanks and every pin on the south edge.

All signal pins, the clock pin (centred) and the scan pins are on the
south edge, on M5. West of the clock pin stand the scan inputs, reset,
credit and event pins and the down-bus, and east of it the interval port,
its credit and the scan outputs.

Top die
~~~~~~~

The north row is placed R0 and the south row MX, so that every
partition's south edge faces the spine. The top keeps a 1.08 um halo
around each partition.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Reason
   * - West margin
     - 16.20
     - Holds the distributor, the node-load broadcast and the registers.
       Its rows must be at least 14 um long for taps, which with the halo
       needs 15.08 um. We take 300 sites, which also holds the trunk's
       vertical leg and the turn of the 238 ray and node-load wires into
       the spine (about 6.5 um of M5 and M7 tracks).
   * - Four columns
     - 482.112
     - Four partition dies of 120.528 um
   * - Three channels
     - 35.64
     - 44 rows (11.88 um) each, like the spine. A merge hop's cells may
       reach up to 50 um up and down the channel beside the spine.
   * - East margin
     - 8.10
     - The halo and the turn of the 100 interval and scan-out wires from
       the spine to the edge pins.
   * - Die width
     - 542.052
     -

The height is two partition dies, the 11.88 um spine and a 4.32 um margin
at the north and south edges, 262.440 um. The die is 542.052 x 262.440 um,
2.07:1 and 142,256 um², the outline of the RTL freeze (``runs/``). The
first estimate, 516.24 x 256.62 um, assumed the estimated partition,
6.48 um channels without cells and a 4.32 um east margin. The output stage
of the merge sits at the east end of the spine's rows, which run the full
width.

Spine tracks
~~~~~~~~~~~~

The spine's horizontal track budget counts M4 and M6 only, because M2
carries the rails and pin access. Across 12.00 um, M4 at 48 nm gives 250
tracks and M6 at 64 nm gives 187, 437 in all. The top's grid puts one VDD
and one VSS strap of 0.288 um on M6 along the spine, and each covers about
six tracks with its spacing, which leaves 425.

The worst cut lies at the channel between columns 0 and 1. It is counted
for wires that pass the column boundary, since each partition's own wiring
to its column stage stays inside the column.

.. list-table::
   :header-rows: 1

   * - Group
     - Tracks
     - Direction
   * - Down-bus
     - 165
     - East
   * - Merge hop (valid and interval)
     - 89
     - East
   * - Merge hop credit
     - 1
     - West
   * - Ray credits of the six partitions east of the cut
     - 6
     - West
   * - Event sums
     - 12
     - West
   * - Core reset tree
     - 1
     - East
   * - Combined ``reset_done``
     - 1
     - West
   * - Accepted-interval pulse
     - 1
     - West
   * - Scan chains
     - 10
     - East
   * - ``scan_en``, ``scan_mode``
     - 2
     - East
   * - Clock trunk and two tree branches, with free tracks between
     - 7
     -
   * - Total
     - 295
     -

That leaves 130 of the 425 tracks, 30.6%, for the local wiring of each
column and for pin access. The other cuts carry fewer. The global-route
map of the spine below is that of ``runs/cluster-spine-3.rst``: from the
top, M2, M4, M6, and M4 with M6 together, west on the left.

.. figure:: images/spine_congestion.png

   Global-route usage of the spine by layer (``runs/cluster-spine-3.rst``).

Pins and layers
~~~~~~~~~~~~~~~

The ray, node-load and APB ports, ``rst_n``, ``pclk``, ``presetn`` and
the scan inputs are on the west edge, and the interval port and the scan
outputs on the east edge, on M4 and M6. The ray and node-load pins are
centred on the spine, with APB, resets and scan above and below them.
``clk`` is the southernmost pin of the west edge.

Partitions route on M1 to M6 and the top's signals reach M7. M8 and M9
carry power only.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry groups of unused cells, so that a fix
found after the base layers are fixed can be made in metal alone. The
groups are added to each level's routed database as released (the
partition of release 1.1 and the top of release 1.2) by the stage in
``flow/spares/``. The function, its netlist, its placement, its clock tree
and its scan chains stay as released. The partition is hardened once, so
its eight instances carry the same spares, and a metal change to the
partition changes all eight.

**Mix.** A late fix is most often an inverted or gated condition, a
select, a repaired enable or one more register. Release 1.2's ECO is one
data point: its 668 logic cells were 208 INVx1, 195 SDFHx1, 65 AO32x1,
35 OA211x2, 32 AO221x1, 15 AOI211x1 and 118 other AND, OR, NAND, NOR and
AO/OA cells, mostly the adders of two 32-bit counters. A metal fix is
much smaller than that, so one group holds the simple gates twice and
one complex gate of each kind:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Count
     - Use
   * - INVx1, INVx3
     - 2, 1
     - Inversion, the select's complement, a weak and a stronger driver
   * - BUFx2, BUFx4
     - 1, 1
     - Delay or drive on a rerouted net
   * - NAND2xp5, NOR2xp33
     - 2, 2
     - Gating and qualifying conditions
   * - AO21x1, OA21x2
     - 1, 1
     - An AND-OR and an OR-AND term in one cell
   * - XOR2xp5
     - 1
     - Parity, compare and polarity fixes
   * - AO22x1
     - 1
     - A 2-to-1 selection with an INVx1 on the select (the kit has no mux
       cell)
   * - DFFHQNx1
     - 2 for each clock near the group
     - One more register, or a retimed one

The flops are DFFHQNx1, not the design's SDFHx1 scan flop. The scan
flop's SE pin runs 1.02 um along M2 and its SI pin lies 0.46 um from the
cell's west edge, so no tie beside it reaches D, SE and SI within one
gcell (0.57 um). The DFFHQNx1's D lies 0.23 to 0.29 um from its west
edge. The cells are RVT like most of the design, which keeps the SLVT
share where it is. A group without flops takes 1.589 um², with two flops
2.260 um² and with four flops 2.931 um², ties included.

**Names.** The spares are ``spare_<group>_<cell>`` (for example
``spare_m2_nand2_1`` or ``spare_s06_clk_flop_0``) and their ties
``spare_<group>_tie_<n>``, each driving the net
``spare_<group>_tie_<n>_low``. The pattern ``spare_*`` names exactly the
cells that release 1.3 adds.

**Ties.** Each spare cell has its own TIELOx1 abutting its west side,
whose output ties every input of that cell except a flop's clock. All
inputs are tied low, since no input state of these gates matters more
than another and a flop's D at 0 holds it at a known value. The global
route works on 0.57 um gcells and 0.27 um rows, so only rows that lie
inside one row of gcells are used (10 of every 19), and each tie and its
cell are set so that the tie's output and the cell's input pins fall in
one gcell column. The tie's output pin spans 0.067 to 0.144 um of its
0.162 um width, and the farthest input pin of the mix ends 0.360 um into
its cell (XOR2xp5's A), so every pair spans at most 0.455 um and fits a
column. A tie net then crosses no gcell edge, and a metal change cuts one
short wire. Outputs are left open.

**Flops and clocks.** Each spare flop's clock pin is on a leaf of its own
clock that the tree already routes past the group, because a tied clock
pin is an unclocked register to the timer and a stub from a far leaf
moves that leaf's arrival (110 um of clock wire is about 45 ps). Only
groups with a leaf within 15 um carry flops. The leaf keeps its wire, and
the router adds only the stub. Among the leaves within 15 um, those of
port registers are taken last, because their arrival sets the partition
pins' skew and the port budgets. Next come leaves whose registers have
less than 15 ps of hold slack at the fast corner in either mode, because
hold repair left most registers near its 10 ps margin, and a later leaf
takes hold from the paths that end on it. Gated leaves come after
free-running ones, and two flops of a group take two leaves where there
are two. Each added flop puts its clock pin (0.47 fF) and a stub, mostly
under 10 um, on one leaf. A stub's delay grows with its length, so a
15 um stub is worth a few ps at the spare flop itself but well under 1 ps
at the leaf's other sinks, which see only the added load. The clock tree
check measures the change against release 1.2.
``clk`` flops go where ``clk`` registers are, and ``pclk`` flops into the
west margin's groups beside the register block.

**Scan.** Spare flops stay out of the chains. A metal change that uses
one puts it into a chain hop between two members on the same leaf as the
spare, so that the new hops keep the hold of the hop they replace and
need no lockup latch: the group's AO22x1 and an INVx1 form the scan mux
in front of D (D when ``scan_en`` is low, the previous member's QN when
high), ``scan_en`` comes from that member's SE net, and the next member's
SI takes the spare's QN. The chain then grows by one flop, and the change
records the new chain list. If the change leaves it out, the faults of
its D input lose capture and the logic behind its QN loses control from
the chain, and the change states both and names the flop to the scan
shift check. The check tells an unused spare (no output connected) from
a missing chain member, and fails on a used spare that is in no chain and
not named.

**Size and spread.** Spare area is held between 1% and 3% of the level's
placed standard-cell area (every standard cell but fill and decap, taps
included), in complete groups. Every placed cell of the function (taps
left out, since no fix reaches them) must lie within 30 um of a complete
group, measured in a straight line from the cell's centre to the mean of
the group's cell centres, and every register within 30 um of a spare
flop of its own clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells (um²)
     - Groups
     - Flops
     - Spare cells and ties
     - Spare area (um²)
   * - Partition
     - 3,359.0
     - 19, each with two ``clk`` flops
     - 38 ``clk``
     - 285 and 285
     - 42.94 (1.28%)
   * - Top
     - 5,021.9
     - 41: 30 with two ``clk`` flops, 5 with two ``clk`` and two
       ``pclk`` flops, 6 without flops
     - 70 ``clk``, 10 ``pclk``
     - 613 and 613
     - 91.99 (1.83%)

The groups' places are listed in ``flow/spares/groups_partition.txt`` and
``flow/spares/groups_cluster.txt``:

- Partition. Four groups on the central channel between the node banks
  (the step loop, m0 to m3 at x = 60 um and y = 8, 30, 52 and 74 um) and
  m4 at its north end (56, 97.5), five on each flank between the banks
  and the stack macros (x = 19 and 100 um, y = 8, 30, 52, 74 and 92 um),
  n0 and n3 in the north corners (18, 104) and (102, 104), and n1 and n2
  on the band between the banks and the ray-state macros (30, 97) and
  (88, 97.5). The groups at y = 8 um serve the logic beside the pins.
- Top. Sixteen groups along the spine (y = 131.2 um) at x = 35, 75, 115,
  142.7, 180, 215, 248, 275.1, 310, 345, 376, 407.5, 440, 475, 510 and
  538 um, at most 40 um apart, five on each of the three channels
  (y = 70, 100, 165, 195 and 245 um), seven on the west margin (x = 8 um,
  y = 25, 75, 105, 131.2, 160, 190 and 245 um) and three on the east
  margin (x = 538 um, y = 105, 165 and 245 um). Six groups carry no flops,
  since no leaf lies within 15 um of them: wm0 at the trunk's start,
  wm6, em2 and the three channel groups at y = 245 um, which serve the
  ECO's repeaters at the channels' north ends. The spine is full on every
  horizontal layer at the scan pins of columns 1 and 2 (x = 246 to
  260 um and near 376 um), so a group 28 um away would need two more
  wires across cuts with no track left. Groups s06 and s10 stand inside
  those stretches, and their cells are reached on the vertical layers. In
  release 1.6 they find no room within 12 um there and spread along a row
  over up to 30 um, within the top's search radius of 20 um.
  Their flops hang on leaves that pass within 1 um. Tie nets stay inside
  one gcell on M1 to M3, so the spares take none of the spine's
  budgeted M4 and M6 tracks.

.. figure:: images/spares_partition.png

   Release 1.3's spare groups in the partition, red with flops and green
   without, each with its 30 um circle (``runs/spares-1-2.rst``).

.. figure:: images/spares_cluster.png

   Release 1.3's spare groups at the top, drawn the same way.

**Stage.** From each level's released routed database, the stage:

1. Reads the released DEF and picks each cell's site nearest its group's
   place in the free rows (fill and decap sites), clear by 1 um of every
   designed clock wire, on whole-gcell rows and with its tie's column
   rule (``flow/spares/plan.py``).
2. Removes the fill and decap cells (placed by fill placement and named
   ``FILLER_*``), locks every start cell, creates the spares and their
   ties there, locked, and joins the tie nets and the flops' clock pins.
3. Routes the tie nets and the stubs of the leaves that took flops by an
   incremental global and detailed route (at the top around the designed
   clock nets, as the release's own rounds do), then places fill again.
4. Checks that no start cell moved, changed or went, extracts as the
   level's sign-off does, and writes the database, DEF, netlist and SPEF.
   The GDS is written without time stamps, and the partition's LEF and
   Liberty views are written again from its new layout for the top.

Sign-off's frozen placement item compares the cells of the start layout
other than fill, as release 1.2's ECO showed when it replaced the fill
and kept placement. The fill and decap that the spares displace are
recorded as decap area taken. Only the metal-only trial keeps
``base_layers``, which compares fill too.

The partition's views of release 1.3 differ from release 1.1's only in
leakage (the spares' and ties' own) and in what the abstract writes from
the new cells' shapes. Its pins and timing arcs are the same.

Power
-----

Grids
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width and pitch (planned)
     - Role
   * - Partition
     - M1, M2
     - Horizontal
     - Rails on every row
     - Cell rails
   * - Partition
     - M5
     - Vertical
     - 0.12 um pairs every 2.16 um, every 1.08 um over the central channel
     - Rails to M6, and over the macros to their M4 rails
   * - Partition
     - M6
     - Horizontal
     - 0.288 um pairs every 4.32 um
     - Straps, and the partition's supply pins
   * - Top
     - M1, M2, M5
     - As in the partition
     - As in the partition
     - Top cells in the spine and the west margin
   * - Top
     - M6
     - Horizontal
     - 0.288 um pairs every 4.32 um in the west margin, one pair along
       the spine
     - Top cells to M7
   * - Top
     - M7
     - Vertical
     - 0.288 um pairs every 4.32 um over everything
     - Partitions' M6 straps and the top's M6 to M8
   * - Top
     - M8, M9
     - Horizontal, vertical
     - 1.0 um pairs every 10 um, with a pair under every bump row and
       column
     - Mesh to the bumps

The pitches are set again after the first IR run. The denser M5 over the
central channel answers the slab test beside the banks, which we expect
to be the partition's hot spot. The other hot spot is the trunk's
buffers near the southwest corner, which sit next to the first VDD bump.

Bumps
~~~~~

Bumps sit on a 50 um array fixed to the die origin, at x = 25 + 50i and
y = 25 + 50j um (i from 0 to 10, j from 0 to 4). VDD is where i + j is
even and VSS where it is odd, a checkerboard of 28 VDD and 27 VSS bumps.
The IR
analysis feeds each rail at its bumps on M9.

IR share
~~~~~~~~

Static drop is linear in current, so 3% at 1.25 times the virus power is
2.4% at the virus power. The levels share it because their drops add.

Each level is signed off at the corner that gives it the larger drop in
percent of that corner's supply. In the partition this is the fast corner
(FF, 0.77 V): for the same activity its cells draw more current than at
the typical corner, since their internal and switching energy rise with
the supply, and its drop on VDD was 0.545% against 0.484% at TT. At the
top the current is mostly the partitions' and the SRAMs', which is nearly
the same at both corners, so the drop in millivolts hardly changes
(6.37 mV at FF, 6.27 mV at TT on VDD) and the percentage is larger at the
typical corner (0.7 V): 0.895% / 0.927% against 0.827% / 0.856% at FF.
The partition's configuration therefore sets ``corner = "FF"`` for power
and the top's keeps the typical corner, where each partition instance
counts with the power of its own run at FF. All figures are from the
layout of ``make signoff`` run 4, which later runs reproduce.

.. list-table::
   :header-rows: 1

   * - Share of the supply, at the virus power
     - Drop
     - Where it stands
   * - Inside a partition, from its M6 supply pins
     - 0.8%
     - Partition limits
   * - Top, from the bumps to the partition pins and the top's cells
     - 1.6%
     - Top limits
   * - Total
     - 2.4%
     -

The total is a project figure, formed by ``make ir-maps`` for each rail from
both sign-off runs. The top's voltage table holds one point near the centre
of each partition instance, so the partition's own worst drop is added to
the top's drop at each of the eight points, each in percent of its own
run's supply, and the worst sum must stay within 2.4%.

The SRAM power is added per instance as the memories table gives it, and
those figures stand in the partition's own limits. A partition's macros
add 12.1 mW and the cluster's 96.8 mW. The kit's SRAM Liberty views carry
placeholder power tables (about 50 mW a partition), so sign-off reads copies
without their power groups (``make macro-views``), and each macro counts with
the table's figure alone. Each partition's power comes from its own
sign-off run and is added to each of its eight instances at the top.

Power virus
~~~~~~~~~~~

The power virus is the bench run ``+test=workload``. Every partition keeps
all 32 slots full and steps each cycle, rays are offered every cycle,
intervals are taken every cycle, and the data toggles at random. Its
octree and rays are chosen so that each partition steps every cycle and
the cluster emits a little under one interval per cycle. At one or more,
the round-robin hops would starve the western columns and their step rate
would fall. The run's window of activity drives the power and IR analysis
of both levels: the 2,500 cycles from 2,612 to 5,388 ns in which the bench
measures the step rate with every slot full, given to sign-off as its power
window in both configurations. The fill before it and the drain after it
are left out, since they would dilute the virus.

We take it as the worst case for the static drop for these reasons:

- A clock-gated unit draws little when it is idle and its full current
  when it is enabled, so demand peaks when every unit works in the same
  cycle and every stage of a pipeline is busy (Architectural and Physical
  Planning against Current Surge in Clock-Gated Processors, sections 2 and
  3.1). In the virus every step stage, setup, the down-bus and the merge
  work in every cycle, and no clock gate closes.
- The supply must be sized for the worst case however rarely it occurs
  (the same paper, section 3.2). Designers plan a block's supply for a
  step from no current to its maximum (Pipeline Muffling and A Priori
  Current Ramping: Architectural Techniques to Reduce High-Frequency
  Inductive Noise, section 2.2). The SRAMs follow this, since their power
  counts as if each were accessed every cycle, while a step reads only
  one of the four banks.
- Clock power dominates, but the data still add current (Pipeline
  Muffling and A Priori Current Ramping, section 3.1), so the virus
  drives random data on both streams rather than constants.
- The drop depends on where current is drawn as well as on its total
  (Architectural and Physical Planning against Current Surge in
  Clock-Gated Processors, sections 1 and 3.3). All eight partitions run
  the same load at once, so every column draws its peak together.

Both papers treat dynamic supply noise. We use only their account of
when and where demand peaks, which carries over to the static drop
because that drop follows the sustained current. The other operating
states draw less. A node load writes the banks every cycle but runs no
step, and scan shift toggles every flop at a ninth of the functional
clock.

Timing budgets
--------------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the
slow and fast corners, with 5% on-chip variation early and late on cells
and nets. The SRAM views are typical only, so they take 10%. Clock
uncertainty is 33 ps for setup and 8 ps for hold, which leaves 1,078 ps of
each cycle before the capturing register's setup. SLVT cells make up at
most 32% of the cells. Long paths are fixed in the RTL until placed
timing at the slow corner, with scan flops, clock gates, variation and
uncertainty, is within 5% of the period.

Port budgets
~~~~~~~~~~~~

The top's budgets count from the mean clock arrival at the port
registers, because the neighbours on the chip spine share our insertion.
The launch latency then cancels. Each figure is the input delay of an
interface's inputs and the output delay of its outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode
     - Budget outside
     - Left inside
   * - Rays
     - ``ray_*``
     - ``func``
     - 390 ps
     - 688 ps
   * - Node load
     - ``nld_*``
     - ``func``
     - 500 ps
     - 578 ps
   * - Intervals
     - ``ivl_*``
     - ``func``
     - 555 ps
     - 523 ps
   * - APB
     - ``apb_*``
     - ``func``
     - 4.5 ns of ``pclk``
     -
   * - Other ports
     - ``rst_n``, ``presetn``, ``scan_*``
     - ``func``
     - 45% of the period
     -
   * - All
     - All ports
     - ``shift``
     - 4.5 ns
     -

Left inside is the period less the outside budget and the setup
uncertainty. The minimum delays are zero, so every port register also
meets hold against an outside register on the same clock. Crossings between ``clk``
and ``pclk`` and the asynchronous inputs are bounded to one ``clk``
period.

The partition's own budgets are derived from the top and kept in its
SDC and its unlocked sign-off configuration. A boundary path runs from a
column stage in the spine to a partition port register at the pin, or
back, and the two sides share a clock arrival. Each side holds one
register, a buffer and a short wire, and needs:

.. list-table::
   :header-rows: 1

   * - Side
     - Items
     - Needs
   * - Top
     - Clock to output 55 ps, buffered wire from the spine register to the
       pin 70 ps, cluster skew against the partition's registers 100 ps
     - 225 ps
   * - Partition
     - Pin buffer and wire 60 ps, setup 25 ps, skew to the mean arrival
       40 ps
     - 125 ps

We put the boundary at 45% of the period, the top's rule for its other
ports, so the partition's input and output delays are 500 ps. That leaves
275 ps to spare on the top's side and 453 ps on the partition's (1,078 ps
less 500 ps and 125 ps). Hold is checked from 0 ps on both sides. In
release 1.4, nine partition pins in ten have their top register within
59 um (88 um at most), and the worst boundary path in the flat timing has
+400 ps at SS.

Critical paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Fixed part
     - Plan
   * - Step loop
     - FETCH, from the bank clock through the 4:1 bank mux to the node
       register
     - Bank read 218 ps, 240 ps with the derate (estimate)
     - Banks face the channel, so the mux wires stay short
   * - Next address
     - DECIDE into the table entry, then ISSUE from the entry through the
       pick to the bank address
     - Bank setup 50 ps, 55 ps with the derate (estimate)
     - Table beside the banks
   * - Slab test
     - SLAB_A, a 29-bit midpoint sum, then the maximum and minimum of
       three 28-bit bounds per child
     - None
     - The midpoint sums can move into FETCH after the ray-state read
   * - Merge hop
     - Hop buffer, two 2:1 arbiters, one column pitch (132.4 um, a
       120.528 um partition die and an 11.88 um channel) of wire, next hop
       register
     - None
     - One register per column

The macro figures rest on the typical-only SRAM model and are estimates.

SRAM hold
~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner (an estimate from
the same model), which a flop's clock-to-output at the fast corner does
not give. A partition has 1,248 macro inputs, of which the 422 write-mask
pins are tied high, so 826 are driven by logic. One or two hold buffers on
each of these fit within the hold reserve in `Planned figures`_. The
routed partition carries 1,629 hold cells for its 4,987 flops.

Timing closure
~~~~~~~~~~~~~~

The top's route and ECO stages time the layout as sign-off does. The
routed DEF is extracted with sign-off's rules, cut resistances and model,
and the SDC is read again once those parasitics are in, so that the port
budgets count from the same register as sign-off's
(``runs/cluster-extraction-1.rst``). On the same layout the router then
reads setup at most 1.0 ps and hold at most 2.6 ps better than sign-off,
over every endpoint of both modes. The repair margins follow from that
difference and from the hold that the release keeps at sign-off, +3.9 ps
at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Hold repaired at
   * - Clock tree
     - 2 ps
     - none
     - no end
   * - Global route
     - 2 ps
     - 3 ps, on estimated wires
     - ends that miss, ``func``
   * - ECO, ``func`` round
     - 2 ps
     - 7 ps
     - ends that miss
   * - ECO, ``shift`` round
     - none
     - 7 ps
     - ends that miss

The ECO's 7 ps is the 3.9 ps kept at sign-off plus what the router may
read better, 2.6 ps on the rebuild of release 1.0 and 2.8 ps on release
1.1's layout, rounded up. The estimates on global routes read
hold pessimistically (a route at -6.1 ps there read +4.5 ps once
extracted), so 3 ps there pads fewer ends than the ECO would have to. The
setup margin of 2 ps covers the router's 1.0 ps, also at the input ports,
whose budgets now count from a reference register that agrees with
sign-off's within 0.2 ps; a trial before that needed 20 ps. Hold is
repaired only at ends that miss the margin, and the hold repair may use
the kit's delay cells. The release's run record gives the router's figures
beside sign-off's for its own layout.

1 GHz grade
-----------

The chip's faster bin takes the same cluster at 1 GHz (``clk`` at
1.000 ns) at the same slow corner. The grade is laid out anew from release
1.4's RTL on the same outlines, pins, macro places, channels and power
grid, so that either grade fits the same place on the chip. Everything but
the core period stays as the specification sets it: 5% OCV, 33 ps of setup
and 8 ps of hold uncertainty, the port delays as absolute figures, the
clock's insertion and skew, and the IR shares.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

After the setup uncertainty, 967 ps of each cycle are left before the
capturing register's setup, 111 ps less than at 900 MHz. As before, a
path goes back to the RTL only if placed timing at SS, after synthesis and
repair, misses by more than 5% of the period (50 ps). Sign-off holds the
port registers within the same 50 ps of their mean arrival.

The neighbours' port delays do not shrink with the grade, so each
interface loses the whole 111 ps inside the cluster:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside at 1 GHz
     - At 900 MHz
   * - Rays, ``func``
     - 390 ps
     - 577 ps
     - 688 ps
   * - Node load, ``func``
     - 500 ps
     - 467 ps
     - 578 ps
   * - Intervals, ``func``
     - 555 ps
     - 412 ps
     - 523 ps
   * - APB, ``func``
     - 4.5 ns of ``pclk``
     - unchanged, ``pclk`` stays at 10 ns
     -
   * - ``rst_n``, ``presetn``, ``scan_*``, ``func``
     - 45% of the period, 450 ps
     -
     -
   * - All ports, ``shift``
     - 4.5 ns
     - unchanged
     -

The crossings between ``clk`` and ``pclk`` and the paths from ``rst_n`` and
``presetn`` keep their bound of one core period, now 1,000 ps. In release
1.4 the longest crossing (from the APB answer register into the stall
counters) had +345 ps against 1,111 ps, and the reset pins +892 ps, so
both keep more than 230 ps.

**Partition boundary.** The boundary stays at 45% of the period, 450 ps,
for the partition's inputs and outputs. The two sides need what they need
at 900 MHz (225 ps on the top's side and 125 ps on the partition's, itemized
in `Port budgets`_), which leaves 225 ps to spare on the top's side and
392 ps on the partition's (967 ps less 450 ps and 125 ps). The partition's
SDC and its sign-off configuration take the 450 ps together. The worst
boundary paths of release 1.4 (+400 ps into a partition and +571 ps out of
one, in the flat timing) would keep about +289 ps and +460 ps.

**Merge hop.** A hop runs from a column's hop register to the west input
buffer of the next column, one column pitch (132.4 um) east. At 1.000 ns,
967 ps less the register's clock to output (96 ps at SS) and the next
entry's setup (39 ps) leave about 830 ps for the repeated wire and the skew
between the two columns. The longest hop of release 1.4 (column 0 to 1)
takes 478 ps from the register's output to the next register, nearly all
in the repeaters, and has +390 ps at 900 MHz, so about +280 ps at 1 GHz.

**Step loop.** FETCH runs from the bank clock through the bank read (218 ps,
240 ps with the 10% derate) and the 4:1 bank mux to the node register.
That leaves 727 ps for the mux, the wires from the banks and the register's
setup (838 ps at 900 MHz). Release 1.4 has +538 ps on it, about +427 ps at
1 GHz. The next-address path into the banks (bank setup 50 ps, 55 ps with
the derate) has +240 ps, about +129 ps at 1 GHz. Both rest on the
typical-only SRAM model and are estimates.

**Input and output ports.** The node-load input at 500 ps leaves 467 ps
and the interval output at 555 ps leaves 412 ps. In release 1.4 the top's
two worst paths are input paths that carry the inputs' hold cells:
``ivl_ready`` into the output stage's clock gate (+37.8 ps at sign-off) and
``nld_valid`` into ``u_node_load.ready_q`` (+39.2 ps). Both would miss by
about 73 ps at 1.000 ns, so both are fixed in the path's structure, the
place of the port register or the way the input's hold is met, never by
an exception. A later clock at the capturing register can't close them,
because it takes from hold at FF what it gives to setup and these
registers must stay within 50 ps of the mean arrival. The rays input
(``ray_valid`` into ``u_ray_distributor.ready_q``, +365 ps) keeps about
+254 ps.

**Inputs' hold.** On release 1.4 the two paths carry 140 to 164 ps of
delay cells that the router's hold repair put on the port's own net, ahead
of its first fan-out. There ``buffer_ports`` leaves the port net with one
load, the port buffer, so one padding served the few registers that miss
hold (on ``nld_valid``: ``u_node_load.seen``, ``node_valid`` and
``octree_valid``, short by 16 to 41 ps at FF) and delayed every other path
of the port, ``ready_q``'s among them, which meets hold by +18 ps with no
padding. The 1 GHz grade meets the inputs' hold at the registers instead:
before each hold repair of the top, a delay cell goes in front of every
register pin that a ray, node-load or ``ivl_ready`` input reaches with less
than the hold margin at FF, chosen by the missing hold, and the nets from
those ports to their first fan-out are held while the router's own hold
repair runs after it (``port_hold_inputs``). On the grade's first top, at
global route, this took the worst setup from +11.7 ps (``nld_valid`` into
``u_node_load.load_active``, two delay cells on the port net) to +61.1 ps.
It takes more delay cells than one padding a port: 583 at global route.

**Spine.** The grade's first two tops overflowed the spine after the
repair on global routes by 6 and 9 tracks, all on one column of gcells at
x = 251 um in column 1's hop fence, where some 400 slew buffers drive the
hop's FIFO entries in a 27 um stretch (release 1.4 has as many there, with
the spine at 145% of what detailed routing can fill but no overflow). The
grade fills the hop fences' spine stretches to 75% instead of 85%, so that
more of each hop goes to its channel part. The third top routed with no
overflow, its tightest area at 134%. On release 1.6's RTL the 1 GHz top
routed globally without overflow but left 2,122 violations after detailed
routing, most of them at x = 241 to 249 um in that stretch, where the router
found more nets than tracks; the grade fills the stretch to 70% since. The
900 MHz grade of release 1.6 fills it to 75% and meets its inputs' hold at
the registers as well, after its first top's ECO reroute there left 55 slew
misses (``runs/release-1.6-layout-1.rst``).

.. figure:: images/spine_congestion_1ghz.png

   Global-route usage of the grade's spine on release 1.6's top, with the
   hop fences filled to 70%: from the top, M2, M4, M6, and M4 with M6
   together, west on the left.

Critical paths at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The flat timing of release 1.4 has its worst setup path inside every
partition, on the same cells in all eight: ``u_slab_test.work[8]`` to
``u_slab_test.decide_leaf``. It is SLAB_B into DECIDE. It starts at an
exit-order bit (``work.upper_order[8]``), selects one child's exit,
compares it in the hit test (a chain of twelve OA332 stages and an
inverter, 435 ps), picks the first hit from the cursor and reads the leaf
mask. The register is clocked through ``u_test_gate`` and the endpoint
through ``u_decide_gate``. Its data take 989 ps from the launching clock
pin, and the launching leaf is 35 ps later than the capturing one, because
the gated tree under ``u_test_gate`` has one buffer level more.

.. list-table:: The flat path at 900 MHz on release 1.4
   :header-rows: 1

   * - Timing
     - Slack
   * - Flat timing check
     - +20.03 ps
   * - Partition alone, the router's timing on its final extraction
     - +20.05 ps
   * - Partition alone, the router's timing on sign-off's extraction
     - +28.37 ps
   * - Partition alone, sign-off's timing and extraction
     - +41.92 ps

The first two agree. The partition's clock pin sees a 31 ps slew from the
top's column buffer in the flat timing and 44 ps from the SDC's BUFx4
alone, and the top's trunk, branches and column buffer put about 320 ps of
clock ahead of it. All of that lies ahead of the partition's root buffer,
which is the common point of the two clock paths, so clock reconvergence
returns it (44.3 ps in the flat timing, 7.4 ps alone). The root buffer
restores the slew to within 0.6 ps, and past it both timings see the same
cells with the same 5% derates. On every partition end that the flat timing
reads below +100 ps, the two agree to 0.04 ps.

The 8.5 ps between the flat timing (+20.03 ps) and the partition's own
sign-off (+28.56 ps), 8.6 ps in rounded figures, come from two places:

- 8.2 ps from the extraction. The flat timing reads the partition's final
  SPEF, which the partition's route and ECO stages write with the router's
  own extraction. It gives the nets more capacitance than sign-off's
  extraction (14.07 against 13.56 fF at the first OR2's output on the slab
  path). On that path the data arrive 10.5 ps later and the capture clock
  1.8 ps later, 8.3 ps in all. This is the difference that made the top
  take sign-off's extraction for its route and ECO stages.
- 0.4 ps from the timers, on the worst ends.

The partition's own worst at sign-off, +28.6 ps, is another path:
``u_ray_setup.partial[2][5]`` to ``u_ray_setup.pair[1][33]``, the carry
chain of the setup multiplier, which the flat timing reads at +23.0 ps.
Sign-off reads the slab path 13.5 ps better again on its own extraction.
Both timers take the same Liberty arc for each cell at the same input slew
and load, the slowest of a pin's conditional arcs. Where one net drives two
or more inputs of a cell, the router's timer times them as switching
together and adds a delay, while sign-off times them one at a time from the
tables (run timer-cells-1). The slab path has two such cells:

- OA332x1 ``_21316_``, whose C1 shares its net with A1 and B1: 38.8 ps from
  the tables with the derate, 45.2 ps with the router's addition.
- AO32x1 ``_21309_``, whose A2 shares its net with A3: 36.9 ps against
  41.1 ps.

With the addition left out, the router's timer reads the slab path at
+41.8 ps on sign-off's extraction, and every partition end below +100 ps
within 0.2 ps of sign-off (0.9 ps at 1 GHz).

The Liberty holds a cell's other inputs static, so it has no arc for tied
inputs that switch together. For the input states that carry the path, the
AO32x1's A2 arcs give 35.8 to 36.9 ps, sign-off's figure being one of them.
The OA332x1 has A2 high there, and its C1 arcs for those states give 24.5 to
34.0 ps. The slowest arc, which both timers take, needs A2 low and can't
occur on this path. Where B2, B3 and C2 are all low, B1 and C1 turn on
together in series, and the Liberty gives no figure.

The router's timer, and so the flat timing, is therefore the pessimistic
side. On the 117 partition ends that the flat timing reads below +100 ps,
sign-off reads 3.1 to 27.1 ps more slack, 8.7 ps on average, and the
addition accounts for up to 23.6 ps of it on one end. At 1 GHz the 208 such
ends read 2.1 to 32.3 ps more at sign-off. The partition is closed on the
router's own timing, which the flat timing reproduces, so no margin changes
at either grade. We keep the addition in the flat timing, because the
AO32x1's tied inputs turn on together in one series stack. Sign-off's figure
for such a cell may then be optimistic, since no Liberty arc covers it, and
neither figure has been simulated at transistor level. The partition closes
with the addition included, so both readings are covered.

The flat worst lies 17.8 ps below the top's own worst only because it is a
partition path. The top's own ends below +100 ps read between 1.5 ps more
and 8.2 ps less in the flat timing than at sign-off (``ivl_ready`` into the
output stage's clock gate +35.2 ps against +37.8 ps, ``nld_valid`` into
``u_node_load.load_active`` +39.0 ps against +47.2 ps), from the port
reference register that the flat timing picks and from the router's
addition at tied inputs (AO32x1 ``_18608_`` on the ``ivl_ready`` path,
33.2 ps against 30.4 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - Path
     - Flat at 900 MHz
     - Sign-off at 900 MHz
     - Flat at 1 GHz
     - Sign-off at 1 GHz
   * - Slab test, ``work[8]`` to ``decide_leaf``
     - +20.0 ps
     - +41.9 ps
     - -91 ps
     - -69 ps
   * - Setup multiplier, ``partial[2][5]`` to ``pair[1][33]``
     - +23.0 ps
     - +28.6 ps
     - -88 ps
     - -82 ps
   * - ``ivl_ready`` to the output stage's clock gate
     - +35.2 ps
     - +37.8 ps
     - -76 ps
     - -73 ps
   * - ``nld_valid`` to ``u_node_load.ready_q``
     - +37.6 ps
     - +39.2 ps
     - -73 ps
     - -72 ps

The 1 GHz figures are those of release 1.4's layouts less 111 ps, the
paths as they would stand if nothing were built anew. Synthesis at
1.000 ns and the repairs closed them (runs ghz-layout-1 and release-1.5):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at SS, 1 GHz grade
     - Path
   * - Partition, sign-off
     - +29.3 ps
     - ``u_ray_setup.operand_recip[6]`` to ``partial[1][26]``, the setup
       multiplier
   * - Top, sign-off
     - +21.8 ps
     - ``ivl_ready`` to ``u_merge.u_output.gen_entry[0].u_entry.q[23]``
   * - Flat timing
     - +20.9 ps
     - ``u_ray_state_store.slab_state[29]`` to ``u_slab_test.work[2]``,
       inside every partition

Closure margins at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

Each level closes setup with a margin above the offset that the flat
timing measured against it on release 1.4, so that the flat timing can't
fail while both levels pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Closed on
     - Setup at SS
     - Offset it covers
   * - Partition
     - The router's final timing, on the SPEF that the flat timing reads,
       and sign-off
     - +10 ps or better at both
     - 8.6 ps between the partition's sign-off and the flat timing, worst
       to worst
   * - Top
     - Sign-off
     - +20 ps or better
     - 17.8 ps between the top's sign-off and the flat timing, worst to
       worst

- Partition. The flat timing reads every partition end as the router's
  final timing reads it, to 0.04 ps, so a partition closed at +10 ps there
  keeps +10 ps in the flat timing. This holds whichever extraction the
  partition's stages use, as long as the flat timing reads the SPEF that
  the ECO writes. The margin of 10 ps is the measured 8.6 ps rounded up,
  and sign-off, which read every end near the worst at least 3.1 ps
  better, then has at least +13 ps. The ECO keeps aiming at +20 ps on its
  own extraction.
- Top. The top takes the whole 17.8 ps by which the flat worst fell below
  its own worst on release 1.4, rounded up to 20 ps, although most of it
  is the distance to a partition path: the top's own ends below +100 ps
  read between 1.5 ps more and 8.2 ps less in the flat timing than at
  sign-off, from the port reference register that the flat timing picks
  and from the same cell delays. The top's stages repair setup to 21 ps,
  the margin and the 1 ps by which the router can read setup better than
  sign-off (`Timing closure`_).

With both margins the flat timing keeps at least +11.8 ps on the top's
ends and +10 ps on the partitions', and the boundary paths keep more than
+280 ps. The hold margins stay as they are: 10 ps beyond the limit in the
partition and those of `Timing closure`_ at the top. In release 1.4 the
flat timing's worst hold at FF (+7.3 ps) is the top's own worst at
sign-off, and the partition signed off at +8.0 ps, so nothing in the flat
check calls for more.

Vt plan at 1 GHz
~~~~~~~~~~~~~~~~

Synthesis maps to all three thresholds at SS and the repairs may swap
them, as at 900 MHz; the clock trees are built of SLVT buffers at both
grades. SLVT goes where the partition's logic needs it at 1.000 ns:
synthesis takes 5.9% SLVT cells against 4.6% at 900 MHz, and the final
partition holds 1,140 SLVT logic cells against 861. The top holds fewer
than at 900 MHz (280 logic cells against 512), because its input paths no
longer carry the hold cells that pushed their logic to SLVT.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells, 1 GHz grade
     - At 900 MHz (release 1.4)
     - Cap
   * - Partition
     - 8.1% (1,691 of 20,782: 1,140 logic, 420 clock tree, 130 repair
       buffers, 1 hold cell)
     - 7.0% (1,423 of 20,473)
     - 32%
   * - Top's own cells
     - 6.9% (1,925 of 27,870)
     - 6.9% (1,921 of 27,715)
     - 32%
   * - Cluster, partitions counted eight times
     - 8.0% (15,453 of 194,126)
     - 6.9% (13,305 of 191,499)
     - 32%

Leakage at each level's power corner stays small beside the switching
power: 0.0205 mW a partition at FF against 0.0181 mW (13% more), and
0.078 mW for the top's own cells at TT against 0.079 mW. The grade's power
at the workload rises with its clock, 25.74 mW a partition at FF (22.78 mW)
and 212.72 mW in all at TT (188.26 mW), 13% each.

Verification
------------

The interface specification and a bit-exact Python reference model come
first. For an octree and a ray list the model gives each ray's records and
the step and restart counts. The self-checking testbench of
``svot_cluster`` is written from the specification by someone other than
the RTL's author and compares every record with the model. The
partitions are tested where they stand, in this bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``+test=workload``
     - The power virus
     - Records against the model, ``FIGURE step_rate``, ``FIGURE
       ray_rate``, and the activity window for power
   * - ``+test=random``
     - Random octrees and rays at full rate, descends and pops mixed
     - Every ray ends with its last record, in every partition
   * - ``+test=overflow``
     - Deep octrees that overflow the stack, then every ray through every
       partition in turn by ``partition_mask``
     - One and two restarts of one ray, and a leaf that ends exactly at
       the resume distance
   * - ``+test=node_load``
     - A load in mid-traffic, and a load with gaps and a ray offered in a
       gap
     - Intake stops, resident rays finish on the old octree, later rays
       see the new one
   * - ``+test=backpressure``
     - ``ivl_ready`` held low for long stretches, with deep octrees, and a
       1,000-cycle hold with rays in every partition
     - No record is lost, records against the model, and each partition
       sends at least half its share of the first 256 records after the
       hold
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic and during a node load, a one-cycle
       pulse, a ray and a node write in the first cycle after the reset
     - No handshake from the third edge after ``rst_n`` falls, ports open
       only after every ``reset_done``, no ray before a complete load
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic, an access in the first cycle
       after it
     - The record stream is unchanged, and the core keeps its settings
   * - ``+test=registers``
     - Every register, unlisted addresses, ``CTRL`` writes and snapshots
     - Reset values, ``apb_pslverr``, the effect of ``intake_enable`` and
       ``partition_mask``, counter values, and at least 38 rays taken by
       each partition with ``ivl_ready`` held low
   * - ``+test=extreme``
     - Largest and zero reciprocal directions, origins outside the root
       cube, an octree of depth 12, ``child_base`` and payload wrapping,
       with every ray through every partition
     - Records against the model
   * - ``+test=ten_rays``
     - The workload's octree and rays with 80 rays in flight, a new ray
       sent as soon as one has delivered its last record
     - Records against the model, ``FIGURE step_rate_ten_rays``

``step_rate`` is steps per cycle per partition, read from the step
counter over APB while at least eight rays step in every partition, and
must reach 0.98. ``step_rate_ten_rays`` is the same figure over at least
2,000 cycles once 80 rays are in flight, and must reach 0.98 too. The
bench sees only the cluster's sum, so it also prints the lowest rate that
the mean allows a partition. ``make bench-rates`` reruns the ten-rays
run with a probe that reads each partition's step count inside the RTL
and prints the lowest partition's rate. ``ray_rate`` is rays accepted per cycle while 256 rays
fill an empty cluster, and must reach 0.95. The nine-cycle assertion is
live in every run. The runs together stay under 40 seconds, because
sign-off repeats them for gate-level simulation and mutants.

Our own scripts cover what sign-off does not measure:

- Scan shift through every chain.
- A four-state simulation in which no control output is unknown after
  reset.
- Flat timing across the hierarchy, with insertion and skew at every
  corner.
- Utilization, outline, keep-outs, pin sides, macro orientation, chains
  and routing layers against this plan.
- The SLVT share.
