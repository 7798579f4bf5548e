include = ["signoff/svot_cluster.limits.toml", "signoff/svot_cluster_bumps.toml"]
name = "svot_cluster-900"
design = "designs/svot_cluster_900.json"

# Release 1.6: the 900 MHz grade of the top on release 1.4's outline, pins and grids, on
# the 900 MHz partition, with its spare cells (make g900-layouts). The RTL and bench are the
# frozen ones with the patches in eco/ (make ghz-sources), which both grades share;
# files.synth is their synthesis at 1.111 ns.
[files]
synth = "build/g900/cluster/synth/svot_cluster.v"
def = "build/g900/spares/cluster/final.def"
gds = "build/g900/spares/cluster/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/svot_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svot_cluster/shift.sdc"]

# HARDENED PARTITION
# The 900 MHz partition, with its spares, and its own sign-off run.
[vars]
partition_lef = "build/g900/spares/partition/views/svot_partition.lef"
partition_views = "build/g900/spares/partition/views"

[[macro]]
name = "svot_partition"
lef = "$partition_lef"
gds = "build/g900/spares/partition/final.gds"
lib = { slow = "$partition_views/svot_partition_slow.lib", typical = "$partition_views/svot_partition_typical.lib", fast = "$partition_views/svot_partition_fast.lib" }
report = "build/signoff/svot_partition-900/report.json"

# MACROS
# The views are the kit's without their placeholder power tables (make macro-views), so
# that each macro's power is the specification's estimate in the limits.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib = "build/macro_views/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]
lib = "build/macro_views/fakeregfile_32x46.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = "build/macro_views/fakeregfile_128x64.lib"

# SCAN
# The layout's stitching feeds some of the partitions' scan inputs from the top's own flops
# instead of the RTL's links. A partition reads its scan inputs only while scan_en is 1, so
# the functional comparison holds them at 0 on both sides.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "svot_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree, the chains through the partitions taking a share of the top's flops between them"

# Lockup latches join the chains where they pass from one clock leaf to another. Each is
# clocked from the leaf of the flop before it and opens while that clock is low, so the
# next flop takes the bit half a shift period later, whatever the skew between the leaves.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops on different clock leaves; they hold each bit for half a shift period so that shift hold does not depend on the skew between the leaves, and in functional mode they feed only scan inputs"

# APB
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[6]", "apb_pwdata[5]",
  "apb_pwdata[4]", "apb_pwdata[3]", "apb_pwdata[2]", "apb_pwdata[1]", "apb_pwdata[31]", "apb_pwdata[30]",
  "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]",
  "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]",
  "apb_pwdata[17]", "apb_pwdata[16]"]
reason = "the slave decodes in the setup phase and answers in the access phase, so penable is not needed; registers are word aligned, and CTRL and SNAPSHOT bits 1 to 7 and 16 to 31 are reserved"

# CROSSINGS
# clk and pclk are asynchronous. Status bits and the control handshake cross through
# two-stage synchronizers; the data beside them is held while it is read.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.acknowledge", "u_node_load.core_ready", "u_node_load.octree_valid",
  "u_node_load.load_active", "u_node_load.rays_resident"]
reason = "request and acknowledge of the control handshake, and four level status bits, each into a sync_cell without reset, so that a transfer held through an APB reset reads the core's state"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_ctrl", "u_registers.hold_snapshot"]
reason = "written on pclk before request rises and held until acknowledge falls; read on clk only when the request synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot.q", "u_registers.answer_error", "u_registers.u_stalls.u_snapshot.q"]
reason = "written on clk before acknowledge rises and held until the next request; read on pclk only when the acknowledge synchronizer has seen the acknowledge"

# RESETS
# Each reset pin is caught by one asynchronously cleared flop and synchronized after it.
# With scan_mode high the pin bypasses the synchronizer and drives the reset trunk, for
# test only; in functional use scan_mode is 0.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["u_core_reset_tree.trunk_rst_n", "u_apb_reset_tree.trunk_rst_n"]
reason = "the scan_mode bypass of reset_sync, closed in functional use where scan_mode is 0; the tester holds the pins steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.capture_n", "u_east_port_reset.capture_n", "u_apb_reset.capture_n"]
modes = ["func", "shift"]
reason = "asynchronous assertion at capture_n, then two stages on the reset's own clock, the APB reset's second stage (close_n) on the falling edge of pclk; in shift, where scan_en is free, the capture flops stay on the pins"

# POWER
# The workload's steady window, as the bench measures it at 1.111 ns (bench_window_start_ns
# 2581 and bench_window_end_ns 5358): every slot full and each partition stepping every
# cycle. The fill before it and the drain after it would dilute the power virus; make
# checks-g900 holds the window inside the bench's.
[power]
# The typical corner. At the top the current is mostly the partitions' and the SRAMs',
# nearly the same at FF, so the drop in percent of the supply is larger at TT (0.7 V).
# Each partition counts with its own run's power, taken at FF.
from_ns = 2581
to_ns = 5357
