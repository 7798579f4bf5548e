# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

set cell_lefs {}
set slow_libs {}
foreach {vt tag} {LVT L RVT R SLVT SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAMs sit inside the partitions; their views are read only for the partition's model.
set sram_lefs {}
set sram_libs {}
foreach master {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64} {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# PARTITION VIEWS
# Until the partition hands over views of its own, the top reads the abstract and the
# timing model made from its latest database.
set build_dir $::env(CLUSTER_BUILD)
set partition_master svot_partition
set partition_lef $build_dir/svot_partition.lef
set partition_model $build_dir/svot_partition_slow.lib
set partition_lib $partition_model
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
  set partition_lib $::env(PARTITION_LIB)
}

proc read_views {} {
  global tech_lef cell_lefs slow_libs partition_lef partition_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $partition_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty $partition_lib
}

proc partition_instances {} {
  global partition_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

set_thread_count $::env(CLUSTER_THREADS)

# PARTITION STAND-IN
# Used only until the partition has a floorplan of its own.
set stand_in_side 120.0
set stand_in_pin_layer M5
set stand_in_strap_width 0.288
set stand_in_strap_pitch 4.32

# FLOORPLAN
# The die is the west margin, four partitions, three channels and the east margin across,
# and two edge margins, two partitions and the spine up. Width less twice the height is
# then 18.9 um whatever the partition's side, so the aspect is 2 + 18.9 um / height
# (2.07 with 125 um partitions). Spine and channels are 44 rows and 220 sites, which
# snapping to tracks keeps under 12 um.
set spine_width 11.88
set channel_width 11.88
set west_margin 16.2
set east_margin 8.1
set edge_margin 4.32             ;# north and south, kept free of rows
set partition_halo 1.08

set clock_port clk
set clock_pin_offset 2.16        ;# above the die's south edge
set west_ports {ray_* nld_* apb_* pclk presetn rst_n scan_in* scan_en scan_mode}
set east_ports {ivl_* scan_out*}
set pin_layers_horizontal {M4 M6}
set port_span 120.0              ;# west and east ports, centred on the spine
set pin_layer_clock M6

set signal_layers M2-M7
set clock_layers M4-M7

# POWER
# Every M5 strap drops a via stack from the M2 rails through M4, which breaks M4 tracks
# in the spine, so M5 runs at the partition's pitch and not the kit's 2.16 um.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 4.32
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6               ;# M8 and M9
set mesh_pitch 6.25
set bump_pitch 50.0
set bump_offset 25.0             ;# first bump centre from the die origin, both axes
set via_pitch_m6_m7 0.078
set via_pitch_m8_m9 0.114

# PLACEMENT
# Repair uses neither scan flops nor clock gates, and the weak x1p/xp cells stay barred
# as in the platform.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set place_density 0.45
set place_seed 1

# Placement is timed in functional mode, where scan_mode and scan_en are 0. Their paths
# (shift muxes, clock-gate and reset bypasses) run only in test, at 10 ns, and would else
# pull the reset bypass muxes to the west pins and scan_en to the far partitions.
set functional_case {scan_mode 0 scan_en 0}
