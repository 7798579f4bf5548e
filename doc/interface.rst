Interface specification
=======================

Varazzene-SVOT takes rays on its west edge, walks each one through a
coarse occupancy octree of 1,024 nodes and returns the occupied leaf
intervals along the ray on its east edge. This note gives everything that
can be seen at the ports and registers of ``svot_cluster``, and the rules
that a testbench needs to check it. The reference model
(``model/svot_model.py``) computes exactly what this note describes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns in the 900 MHz grade and 1.000 ns in the 1 GHz
       grade. Every port except APB is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - APB clock, 10 ns or slower, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.

Ports
-----

Every stream port uses valid/ready: a transfer takes place at a rising
edge of ``clk`` where both are high. A source never withdraws valid or
changes data before the transfer, except at a core reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ray_valid``, ``ray_ready``
     - 1
     - in, out
     - Ray handshake
   * - ``ray_data``
     - 160
     - in
     - Ray record
   * - ``nld_valid``, ``nld_ready``
     - 1
     - in, out
     - Node-load handshake
   * - ``nld_addr``
     - 10
     - in
     - Node address
   * - ``nld_data``
     - 64
     - in
     - Node word
   * - ``ivl_valid``, ``ivl_ready``
     - 1
     - out, in
     - Interval handshake
   * - ``ivl_data``
     - 88
     - out
     - Interval record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - APB3 control, on ``pclk``
   * - ``apb_paddr``
     - 12
     - in
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32
     - in, out
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - APB response
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - Scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 10
     - in, out
     - Scan chains; chain 9 is on ``pclk``, the others on ``clk``

Number formats
--------------

All coordinates and distances are two's-complement or unsigned fixed
point. The octree's root cube spans [1.0, 2.0) on each axis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Range
   * - origin coordinate ``o``
     - 24
     - unsigned, 2 integer and 22 fraction bits
     - [0, 4)
   * - reciprocal direction ``r``
     - 24
     - signed, 12 integer bits with the sign, 12 fraction bits
     - [-2048, 2048)
   * - per-axis distance (internal)
     - 28
     - signed, 14 integer bits with the sign, 14 fraction bits
     - [-8192, 8192)
   * - interval distance ``t``
     - 24
     - unsigned, 10 integer and 14 fraction bits
     - [0, 1024)

The ray generator sends ``r = 1/d`` for each direction component ``d``.
A zero or tiny component is sent as the largest magnitude of the same
sign (``24'h7fffff`` or ``24'h800001``). Directions are expected to have
``|d| <= 1``, so ``|r| >= 1``; other values are processed by the same
arithmetic. ``r = 0`` gives an empty slab, so the ray hits nothing.

Records
-------

Ray, 160 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - ``id``
   * - [39:16], [63:40], [87:64]
     - origin ``ox``, ``oy``, ``oz``
   * - [111:88], [135:112], [159:136]
     - reciprocal direction ``rx``, ``ry``, ``rz``

The sender keeps the ids of rays in flight distinct; the cluster does not
check them.

Node word, 64 bits, at node address ``nld_addr``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ``child_mask``: bit ``c`` set when child ``c`` is occupied
   * - [15:8]
     - ``leaf_mask``: bit ``c`` set when occupied child ``c`` is a leaf
   * - [25:16]
     - ``child_base``: node address of the first occupied child
   * - [47:26]
     - ``payload``: payload index of child 0; leaf child ``c`` reports
       ``payload + c``
   * - [62:48]
     - reserved, stored and ignored
   * - [63]
     - ``load_end``: marks the last write of a node load

Child ``c`` has bit 0 for the upper half in x, bit 1 for y and bit 2 for
z. The root is node 0. Every occupied child, leaf or not, owns one node
address: child ``c`` is at ``child_base + popcount(child_mask & ((1 << c) - 1))``
modulo 1,024. A leaf child's address may be any, node 0's included,
because its word is never read.

Interval, 88 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - ``id`` of the ray
   * - [16]
     - ``last``: the ray's final record
   * - [17]
     - ``hit``: the record is a leaf interval
   * - [39:18]
     - ``payload``: the leaf's payload index
   * - [63:40]
     - ``t_entry``
   * - [87:64]
     - ``t_exit``

Every ray ends with exactly one record that has ``last`` set, with
``hit``, ``payload``, ``t_entry`` and ``t_exit`` all zero. Before it come
the ray's leaf intervals, each with ``hit`` set and ``last`` clear, in
increasing distance. A ray that hits nothing gives only the final record.
Records of different rays interleave in any order.

The octree
----------

The nodes reachable from node 0 must form a tree of depth at most 12
below the root. For any other contents the records are unspecified and a
ray may never finish, which only a core reset clears.

Traversal
---------

Each ray is traversed by steps. The model and the RTL give the same
records and the same step and restart counts.

Root distances. For each axis ``a`` the six products
``p_lo = (1.0 - o_a) * r_a`` and ``p_hi = (2.0 - o_a) * r_a`` are formed
exactly (25-bit signed times 24-bit signed) and shifted right
arithmetically by 20 bits into the 28-bit distance format, which rounds
toward minus infinity. With ``s_a`` the sign bit of ``r_a``, the axis
entry is ``e_a = s_a ? p_hi : p_lo`` and the exit ``x_a = s_a ? p_lo : p_hi``.

Ray state. A ray holds its current node, that node's six distances
``(e_x, x_x, e_y, x_y, e_z, x_z)``, a cursor ``k`` (0 to 8), a resume
distance ``t_res`` (24 bits, starting at 0) and a stack. Stack row 0 holds
the root distances for the ray's whole life. Rows 1 to 3 are a circular
stack of entries (node, six distances, cursor) with a depth (0 to 3) and a
flag ``dropped``.

Children. In visiting order ``j`` (0 to 7) the child index is
``c = j ^ {s_z, s_y, s_x}``. For each axis the midpoint is
``m_a = (e_a + x_a) >>> 1`` (29-bit sum, arithmetic shift). Bit ``a`` of
``j`` selects the near half ``[e_a, m_a]`` when clear and the far half
``[m_a, x_a]`` when set. Child ``j`` has

- ``entry_j = max`` of the three selected lower bounds,
- ``exit_j = min`` of the three selected upper bounds and ``T_END``,
  where ``T_END = 24'hffffff``,
- ``hit_j = child_mask[c] && entry_j < exit_j && exit_j > t_res``,

with all comparisons signed on the distance format, ``t_res`` and
``T_END`` taken as positive.

One step examines the node and takes the lowest ``j >= k`` with
``hit_j``:

1. A leaf (``leaf_mask[c]``): the interval ``hit = 1``,
   ``payload = node.payload + c`` (22 bits, modulo), ``t_entry = max(entry_j, t_res)``,
   ``t_exit = exit_j`` is emitted. Then ``t_res = exit_j`` and
   ``k = j + 1``; the node and its distances stay.
2. An inner child: if some ``j' > j`` also has ``hit_j'``, the entry
   (node, distances, ``j + 1``) is pushed. The ray then moves to the
   child's node with the child's per-axis halves as its distances, and
   ``k = 0``.
3. No such ``j``: the node is finished, and
   ``t_res = max(t_res, min(x_x, x_y, x_z, T_END))``. Then, in order of
   precedence:

   - depth above 0: the top entry is popped and becomes node, distances
     and cursor;
   - ``dropped`` set: a restart. The ray returns to node 0 with the root
     distances from row 0 and ``k = 0``, and ``dropped`` is cleared. The
     resume distance skips everything already emitted;
   - otherwise the ray is finished and its final record is emitted.

A push with three entries on the stack overwrites the oldest one and sets
``dropped``. The step, restart and finished-ray counters count cases 1 to
3, the restarts, and the final records.

Node load
---------

A node load is a run of ``nld`` transfers ending with one whose
``load_end`` bit is set. Each word is written to the same address in all
eight partitions.

- ``ray_ready`` and ``nld_ready`` are never high in the same cycle.
  ``nld_ready`` is high only while no ray is resident in the cluster.
  Rays may still be taken at the rising edge of ``clk`` that first samples
  ``nld_valid`` high and at the next two; ``ray_ready`` is then low and
  stays low, the resident rays finish (each sends its final record), and
  ``nld_ready`` then rises.
- A ray is resident from its transfer at ``ray_*`` until its final record
  is taken at ``ivl_*``.
- From the first write of a load until the write with ``load_end`` has
  reached every partition, ``ray_ready`` stays low, whatever ``nld_valid``
  does between the writes. Rays accepted after that see the whole new
  octree.
- Writes to one address within a load take effect in order; the last one
  stands.
- After a core reset the octree is invalid: ``ray_ready`` stays low until
  a complete load has been written. A core reset leaves the node banks'
  contents undefined, so the first load after it must write every node
  that rays reach.
- Node writes and step reads never meet at a node bank.

Flow control and throughput
---------------------------

- A ray arriving while every partition's input queue is full waits at the
  port (``ray_ready`` low).
- A partition holds 32 rays in its slots and six more in its input queue
  and setup. With ``ivl_ready`` held low from an idle cluster, so that no
  ray finishes, each enabled partition takes 38 rays, and the input
  register and the one behind it two more, before ``ray_ready`` stays
  low.
- Each partition does at most one step
  a cycle and, with eight or more rays stepping, one step a cycle except
  in cycles held by interval backpressure and in the one cycle that setup
  may hold for each new ray (see Where requests meet).
- The interval merge shares the port among the partitions. While
  ``ivl_ready`` is high and every partition has records waiting,
  partitions 3 and 7 each send one record in four, partitions 2 and 6 one
  in eight, and partitions 0, 1, 4 and 5 one in sixteen.
- The cluster accepts up to one ray a cycle and sends up to one interval a
  cycle. ``ivl_ready`` may be held low for any time; no record is lost.
- A ray's next step issues at most nine cycles after its previous one,
  apart from cycles in which issue is held by interval backpressure.
- With ten rays in flight per partition (80 in the cluster, where a new
  ray is sent as soon as one has delivered its last record) and
  ``ivl_ready`` held high, the partitions do at least 0.98 steps per cycle
  on average, measured over at least 2,000 cycles once 80 rays are in
  flight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Node write while a ray is resident
     - Cannot occur: node writes are taken only with no ray resident.
   * - Ray arriving during a node load
     - Waits at the port until the load's end mark has been written.
   * - Ray-state write and read of one slot in one cycle
     - The read returns the data being written (bypass).
   * - Push and top-of-stack read of one ray in one cycle
     - The read returns the pushed entry (bypass or pipeline spacing).
   * - Leaf or final step while the interval queue is full
     - Cannot occur: queue space is reserved when the step issues.
   * - Ray arriving with all 32 slots of a partition busy
     - Held in the partition's input queue; its credit is returned when
       it leaves the queue.
   * - New ray and stepping rays on the ray-state write port
     - Setup writes a new ray's state and stack row 0 in a cycle in which
       no step writes them (a leaf, final or empty step). When no such
       cycle comes as the new ray is ready, issue is held for one cycle to
       make one, at most once every nine cycles, not counting cycles of
       interval backpressure.
   * - APB write of ``CTRL`` while the previous one is in flight
     - ``apb_pready`` stays low until the previous one has been taken.
   * - Two rays of one partition finishing in one cycle
     - Cannot occur: at most one step ends each cycle.

Registers
---------

APB3 slave on ``pclk``, zero wait states except where noted. A ``CTRL``
or ``SNAPSHOT`` write refused during a core reset passes the same
handshake and waits as an accepted one. An access to
an address not listed completes with ``apb_pslverr`` set, reads zero and
changes nothing but ``STATUS.access_error``, which it sets (see Access
error flag). A write to ``STATUS`` completes without error and changes
nothing but ``access_error``, which it clears; a write to any other
read-only register completes without error and changes nothing.
``SNAPSHOT`` reads zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x53564F54
     - Constant
   * - 0x004
     - ``CTRL``
     - R/W
     - 0x0000FF01
     - Bit 0 ``intake_enable``; bits [15:8] ``partition_mask``; other
       bits read 0
   * - 0x008
     - ``STATUS``
     - R; a write clears bit 5
     - see text
     - Bit 0 ``core_ready``; bit 1 ``octree_valid``; bit 2
       ``load_active``; bit 3 ``rays_resident``; bit 4 ``snapshot_busy``;
       bit 5 ``access_error`` (release 1.4 on)
   * - 0x00C
     - ``SNAPSHOT``
     - W
     - 0
     - Writing any value copies all counters into the count registers
   * - 0x010
     - ``RAYS_IN``
     - R
     - 0
     - Rays accepted at ``ray_*``
   * - 0x014
     - ``INTERVALS_OUT``
     - R
     - 0
     - Records accepted at ``ivl_*``, final records included
   * - 0x018
     - ``STEPS``
     - R
     - 0
     - Traversal steps, all partitions
   * - 0x01C
     - ``RESTARTS``
     - R
     - 0
     - Restarts from the root, all partitions
   * - 0x020
     - ``NODE_WRITES``
     - R
     - 0
     - Transfers accepted at ``nld_*``
   * - 0x024
     - ``RAYS_DONE``
     - R
     - 0
     - Final records produced by the partitions
   * - 0x028
     - ``CYCLES``
     - R
     - 0
     - ``clk`` cycles since the internal core reset ended, six cycles
       before ``nld_ready`` rises
   * - 0x02C
     - ``RAY_STARVED``
     - R
     - 0
     - Cycles with ``ray_ready`` high and ``ray_valid`` low (release 1.2 on)
   * - 0x030
     - ``INTERVAL_STALLS``
     - R
     - 0
     - Cycles with ``ivl_valid`` high and ``ivl_ready`` low (release 1.2 on)

The counters are 32 bits, count on ``clk``, wrap modulo 2^32, and are
cleared by the core reset. The count registers at 0x010 to 0x030 hold the
values of the last completed snapshot and are cleared by ``presetn``.
``RAY_STARVED`` and ``INTERVAL_STALLS`` are present from release 1.2. In
releases 1.0 and 1.1 the addresses 0x02C and 0x030 are not listed, so an
access to them completes with ``apb_pslverr`` set and reads zero.

``CTRL`` has two copies. The core works from its copy on ``clk``, which
only ``rst_n`` resets. An APB write to ``CTRL`` is passed to the core by a
four-phase handshake and completes (``apb_pready`` high) when the core
has taken it. A read of ``CTRL`` returns the value of the last completed
write or snapshot, or the reset value after ``presetn``. A snapshot also
copies the core's ``CTRL`` back, so a read after it shows what the core
uses. ``intake_enable`` clear holds ``ray_ready`` low; a clear bit of
``partition_mask`` keeps the distributor from sending new rays to that
partition. With every bit of ``partition_mask`` clear, an accepted ray
waits in the input register, and so does a node load behind it.

A write to ``SNAPSHOT`` completes when the counts have been copied.
``STATUS.snapshot_busy`` reads 1 while a handshake (a ``CTRL`` write or
a snapshot) is in flight. After the write completes it stays 1 for up to
three ``pclk`` cycles while the handshake returns to zero.
``STATUS.load_active`` reads 1 while the cluster takes no rays because of
a node load: draining for it, writing it, or
waiting for the first load after a core reset. ``octree_valid`` reads 1
while rays see a complete octree: 0 after a core reset, and from the first
write of each load until its end mark has reached every partition.
``core_ready`` reads 1 once every partition is out of reset, and
``rays_resident`` while any ray is in the cluster. The
``STATUS`` bits cross into ``pclk`` through synchronizers and may lag the
core by three ``pclk`` cycles.

Access error flag
~~~~~~~~~~~~~~~~~

An APB2 master has no ``PSLVERR`` input, and a bridge may drop it, so
``STATUS`` bit 5, ``access_error``, keeps a record of refused accesses
that software can read and clear. It is present from release 1.4; in
releases 1.0 to 1.3 bit 5 reads 0.

- Set: by every APB transfer that completes with ``apb_pslverr`` high,
  that is a read or a write of an address not listed, and a write to
  ``CTRL`` or ``SNAPSHOT`` while the core is in reset. The flag is set at
  the rising ``pclk`` edge that ends the transfer's completion cycle (the
  cycle with ``apb_pready`` high), so it reads 1 from the first transfer
  that starts after that completion. It then stays set, through any number
  of further transfers, until it is cleared.
- Cleared: by any write to ``STATUS`` (0x008), whatever the data, at the
  rising ``pclk`` edge at which the slave takes the write (the end of its
  setup phase), so a transfer that starts after the write reads 0. As a
  write to ``SNAPSHOT`` takes any value, no bit of ``apb_pwdata`` is read.
  The write completes without error, and the other ``STATUS`` bits stay
  read-only. A read of ``STATUS`` leaves the flag as it is.
- A set falls in a transfer's completion cycle, with ``apb_pready`` high,
  and a write to ``STATUS`` is taken only in a cycle with ``apb_pready``
  low, once a new transfer has started. A set and a clear therefore never
  fall in the same ``pclk`` cycle, and neither takes priority over the
  other.
- APB reset: the flag is cleared while the slave's reset lasts and reads 0
  after it, until a transfer sets it again. A refused access that starts in
  the first cycle after ``presetn`` rises completes once the slave's own
  reset has ended (see Resets) and sets the flag like any other.
- Core reset: the flag is not touched. It keeps its value through the core
  reset and in the first cycle after ``rst_n`` rises, and a write to
  ``CTRL`` or ``SNAPSHOT`` refused during the core reset sets it. A write
  to ``STATUS`` clears it during the core reset as at any other time, so
  one in the first cycle after the reset ends clears a flag set before the
  reset.

Stall counters
~~~~~~~~~~~~~~

``RAY_STARVED`` and ``INTERVAL_STALLS`` count the cycles in which a stream
port waits for the other side. Each ``clk`` cycle is judged from the port's
own values in that cycle, at the rising edge that ends it:

- ``RAY_STARVED`` counts a cycle with ``ray_ready`` high and ``ray_valid``
  low, in which the cluster could take a ray and none is offered.
- ``INTERVAL_STALLS`` counts a cycle with ``ivl_valid`` high and
  ``ivl_ready`` low, in which a record waits for the sampler.

Only the port's signals decide, whatever the cause inside the cluster, so
``RAY_STARVED`` never advances in a cycle in which ``ray_ready`` is low.
The special cases then follow from the ports:

.. list-table::
   :header-rows: 1

   * - Case
     - ``RAY_STARVED``
     - ``INTERVAL_STALLS``
   * - Core reset
     - Cleared and held at zero. After the reset it stays unchanged until
       the first node load is complete, because ``ray_ready`` is low.
     - Cleared and held at zero. After the reset it stays unchanged until
       the first record is offered.
   * - Node load
     - Unchanged from the cycle in which ``ray_ready`` falls for the load
       until it rises after the end mark, through the drain, the writes and
       the wait after the end mark.
     - Counts as usual while the resident rays drain. Unchanged during the
       writes, since no ray is resident and ``ivl_valid`` is low.
   * - ``intake_enable`` clear
     - Unchanged while ``ray_ready`` is held low.
     - Counts as usual: the resident rays finish and send their records.
   * - Every ``partition_mask`` bit clear
     - Counts as usual until two rays have been accepted, one in the input
       register and one behind it. ``ray_ready`` is then low and the count
       stops until a mask bit is set.
     - Counts as usual while the resident rays finish.

A core reset loses whatever the counters held, including cycles counted
just before ``ray_ready`` and ``ivl_valid`` fell. An APB reset clears only
the count registers, as for the other counters.

A snapshot copies each stall count as a prefix of the port's cycles: every
cycle up to one rising edge of ``clk`` and none after it. That edge depends
on the handshake. Take edge 1 as the first rising edge of ``clk`` after the
rising ``pclk`` edge at which the slave registers the ``SNAPSHOT`` write.
That ``pclk`` edge ends the write's setup phase, or comes later when the
write waits for the previous handshake to settle.

.. list-table::
   :header-rows: 1

   * - Register
     - Always included
     - Either way
     - Never included
   * - ``RAY_STARVED``
     - Cycles that end at edge 1 or earlier
     - The cycle that ends at edge 2
     - Cycles that end at edge 3 or later
   * - ``INTERVAL_STALLS``
     - Cycles that end before edge 1
     - The cycle that ends at edge 1
     - Cycles that end at edge 2 or later
   * - ``RAYS_IN``, ``NODE_WRITES``, as ``RAY_STARVED``
     - Cycles that end at edge 1 or earlier
     - The cycle that ends at edge 2
     - Cycles that end at edge 3 or later
   * - ``INTERVALS_OUT``, as ``INTERVAL_STALLS``
     - Cycles that end before edge 1
     - The cycle that ends at edge 1
     - Cycles that end at edge 2 or later
   * - ``CYCLES``
     - Cycles that end at edge 2 or earlier
     - The cycle that ends at edge 3
     - Cycles that end at edge 4 or later

The request synchronizer has two stages, so the request is seen after edge
2, or after edge 3 when its first stage misses edge 1, and the counts are
copied at the next edge (3 or 4). Each count lags its port. The ray
port's condition is registered once before it reaches its counter, and the
interval port's twice (at the east edge and again beside the counter), so a
copy at edge 3 holds the ray port's cycles up to edge 1 and the interval
port's up to the last edge before edge 1. ``STEPS``, ``RESTARTS`` and
``RAYS_DONE`` hold the partitions' events up to N cycles before the copy
edge: an event of a step that ends at edge e counts if e is at least N
edges before the copy edge. The partitions' running sums reach the counter
through the event count, the port register, one spine stage for each
column from the partition's own to the west end, and three registers
beside the counter, so N is 6 for partitions 0 and 4, 7 for 1 and 5, 8 for
2 and 6 and 9 for 3 and 7.

In terms of the APB transfer, a snapshot therefore includes every port
cycle that ended by the end of the write's setup phase. It includes none
that ended after the rising ``pclk`` edge two cycles before the one at
which ``apb_pready`` rises, because the acknowledge needs its own two
synchronizer stages and one more ``pclk`` edge to raise ``apb_pready``.

Resets
------

Core reset (``rst_n``). ``rst_n`` is captured asynchronously, even as a
short pulse, and synchronized into ``clk``. Within three rising edges of
``clk`` after ``rst_n`` falls, ``ray_ready``, ``nld_ready`` and
``ivl_valid`` are driven low from registers; the core logic is reset at
least one cycle after that, so no port takes a transfer while the logic behind it is
in reset. A transfer that completed before the ports fell is lost with the
reset. The internal reset lasts at least 16 cycles after ``rst_n`` rises.
The ports reopen only after every partition reports that it is out of
reset: ``nld_ready`` rises, and ``ray_ready`` stays low until a complete
node load. Resident rays, queued intervals and the counters are lost. The
APB side keeps answering; while the core is in reset a write to ``CTRL``
or ``SNAPSHOT`` completes with ``apb_pslverr`` set and changes nothing but
``STATUS.access_error``, which it sets.

APB reset (``presetn``). ``presetn`` is captured and synchronized into
``pclk`` in the same way. It resets the APB slave and its read copies: the
count registers read zero until the next ``SNAPSHOT``, and ``CTRL`` reads
its reset value. The core keeps working with its last control settings,
and its running counters are not reset, so a ``SNAPSHOT`` after the APB
reset returns the totals since the last core reset. A ``CTRL`` write whose APB
transfer had not completed when ``presetn`` fell may or may not reach the
core. An access that starts in the first cycle after ``presetn`` rises is
held with ``apb_pready`` low until the slave's own reset has ended and then
completes normally; a write to ``CTRL`` or ``SNAPSHOT`` also waits until
the handshake from before the reset has settled. Counted in rising edges
of ``pclk`` after ``presetn`` rises, ``apb_pready`` rises at the 23rd edge
at the latest, or at the 26th for such a write, whatever the length of
the pulse.

Power-up. Each reset must be held low for at least ten cycles of its
clock, with the clock running, before it is released for the first time,
so that the synchronizers and the reset tree leave every output known.
Later pulses may be of any length.

Scan. With ``scan_mode`` high the clock gates are open and the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. ``scan_en``
selects shift. Chains never cross a clock domain.
