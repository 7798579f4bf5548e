include = ["signoff/svot_cluster.limits.toml", "signoff/svot_cluster_bumps.toml"]
design = "designs/svot_cluster.json"

[files]
synth = "build/cluster/synth/svot_cluster.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/svot_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svot_cluster/shift.sdc"]

# HARDENED PARTITION
# CI places the top with the abstract of the placed partition
# (-D partition_lef=build/cluster/svot_partition.lef); sign-off uses the
# routed partition's views.
[vars]
partition_lef = "build/partition/views/svot_partition.lef"
partition_views = "build/partition/views"

[[macro]]
name = "svot_partition"
lef = "$partition_lef"
gds = "build/partition/final.gds"
lib = { slow = "$partition_views/svot_partition_slow.lib", typical = "$partition_views/svot_partition_typical.lib", fast = "$partition_views/svot_partition_fast.lib" }

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
