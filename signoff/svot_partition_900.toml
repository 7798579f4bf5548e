include = "signoff/svot_partition.limits.toml"
name = "svot_partition-900"
design = "designs/svot_partition_900.json"

# Release 1.6: the 900 MHz grade of the partition on release 1.1's core, with its spare
# cells (make g900-layouts). The RTL and bench are the frozen ones with the patches in eco/
# (make ghz-sources), which both grades share.

[files]
synth = "build/g900/partition/synth/svot_partition.v"
def = "build/g900/spares/partition/final.def"
gds = "build/g900/spares/partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/svot_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svot_partition/shift.sdc"]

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
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORT BUDGETS
# Derived from the top in constraints/svot_partition/func.sdc: both sides
# register at the pins, so the period after uncertainty is split at 500 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER
# The workload's steady window, as the bench measures it at 1.111 ns (bench_window_start_ns
# 2581 and bench_window_end_ns 5358): every slot full and each partition stepping every
# cycle. The fill before it and the drain after it would dilute the power virus; make
# checks-g900 holds the window inside the bench's.
[power]
# The fast corner (0.77 V) draws more current for the workload's activity than the typical
# one and gives the larger drop, so IR is signed off there.
corner = "FF"
from_ns = 2581
to_ns = 5357
