include = "signoff/svot_partition.limits.toml"
name = "svot_partition-trial"
design = "designs/svot_partition.json"

# Scratch trial, never released: release 1.3's routed partition with one spare group wired
# into a nearby net of the function by a metal-only edit (flow/spares/trial.tcl). The
# function changes, so only its layout checks (frozen, routing) are run on it.

# The resized variant of the trial, which the frozen check must fail, is read with
# -D trial=build/spares_trial/partition_resized.
[vars]
trial = "build/spares_trial/partition"

[files]
synth = "build/partition/synth/svot_partition.v"
def = "$trial/final.def"

# FROZEN
[frozen]
start = "build/spares/partition/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change: every cell, spares and fill included, keeps its master, place and orientation, and only the wires of the changed nets differ"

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
