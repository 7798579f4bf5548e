include = "signoff/svot_partition.limits.toml"
name = "svot_partition-spares"
design = "designs/svot_partition.json"

# Release 1.3: release 1.1's routed partition with spare cell groups added by the stage in
# flow/spares/. The RTL and bench are the frozen ones.
[files]
synth = "build/partition/synth/svot_partition.v"
def = "build/spares/partition/final.def"
gds = "build/spares/partition/final.gds"

# FROZEN
[frozen]
start = "build/partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_*"]
reason = "the spare cells and their ties, which the stage adds and no function uses; spare flops hang on existing clock leaves as new sinks, and no start cell of the tree moves or changes"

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
# The workload's steady window, as the bench measures it (bench_window_start_ns and
# bench_window_end_ns): every slot full and each partition stepping every cycle. The fill
# before it and the drain after it would dilute the power virus.
[power]
# The fast corner (0.77 V) draws more current for the workload's activity than the typical
# one and gives the larger drop, so IR is signed off there.
corner = "FF"
from_ns = 2612
to_ns = 5388
