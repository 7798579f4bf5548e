# DESIGN
set design svot_partition
set build_dir build/partition
if {[info exists ::env(PARTITION_BUILD)]} {
  set build_dir $::env(PARTITION_BUILD)
}
set netlist $build_dir/synth/$design.v
if {[info exists ::env(PARTITION_NETLIST)]} {
  set netlist $::env(PARTITION_NETLIST)
}
set sdc_file constraints/$design/func.sdc
if {[info exists ::env(PARTITION_SDC)] && $::env(PARTITION_SDC) ne ""} {
  set sdc_file $::env(PARTITION_SDC)
}
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# KIT
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# The SRAM views are typical only, and every corner reads the same file.
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {tag} {
  global lib_dir macro_masters
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set corner_tags {slow SS typical TT fast FF}
set rc_rules $platform_dir/rcx_patterns.rules

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# FLOORPLAN
set utilization 0.54
# Room for about 2,000 hold cells of a buffer's size is kept in the outline.
set hold_reserve_cells 2000
set hold_buffer BUFx2_ASAP7_75t_R
set core_margin 2.16
# Macro origins, die and core edges sit on a 0.432 um by 2.16 um grid, which is a whole
# number of sites (0.054) and M5 tracks (0.048) across, and of rows (0.27) and M4 tracks
# (0.048) up, so that the SRAMs' M4 pins land on tracks.
set grid_x 0.432
set grid_y 2.16
set macro_halo 2.16
# Room for slab_test and step_control between the two bank columns.
set bank_channel 25.92
# Room for the scheduler and the next-address table between the banks and the ray-state row.
set north_channel 6.48
# Space below the banks: the halo alone, so the pin registers sit beside them.
set south_channel 2.16

# PINS
set pin_layer M5
set pin_pitch 0.288
set pin_size {0.024 0.192}
set pin_group_gap 2.592

# POWER
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch 4.32
set m5_strap_width 0.12
set m6_strap_width 0.288
set macro_strap_pitch 2.16
# This offset keeps the last stripe over the narrowest SRAM (6.08 um) on its M4 bars.
set macro_strap_offset 0.36

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Registers of the reset synchronizer and the first stage of every sync_cell stay out of
# the chains: shifting through them would toggle resets or sample a crossing.
set scan_exclude {*.capture_n* *.meta_n* *.sync_n* *.hold_count* *.held_n* *.held_d1_n* *.meta\[* *.meta$*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set routing_layers M2-M6
set place_density 0.62
set place_seed 1
# Repair uses neither scan flops nor clock gates, and the weak x1p/xp cells stay barred
# as in the platform.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# STAGES
proc read_kit {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# From the clock tree on, stages time setup at the slow corner and hold at both.
proc read_stage {stage {corners slow}} {
  global build_dir sdc_file platform_dir layout_dont_use thread_count routing_layers corner_tags
  set_thread_count $thread_count
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs [dict get $corner_tags $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [dict get $corner_tags $corners]] {
      read_liberty $lib
    }
  }
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $layout_dont_use
  set_routing_layers -signal $routing_layers
}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, nearly three times what the tree gets on M5.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set clock_skew_target 55
set clock_cluster_size 24
set clock_cluster_diameter 30
# Hold is repaired to 10 ps beyond the limit, because flat timing at the top reads hold
# inside the partition 4 to 6 ps worse than the partition alone.
set hold_margin 10
set setup_margin 0
set hold_buffer_percent 30
# Hold repair alone may use the kit's HB delay cells, which the bar on weak xp cells
# takes out everywhere else. One of them replaces a chain of two to four buffers at the
# SRAM inputs and the down-bus registers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {} {
  global hold_delay_cells hold_margin hold_buffer_percent
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[tool_options repair_timing_hold]
  set_dont_use $hold_delay_cells
}

# ROUTING
set clock_routing_layers M4-M6
set top_routing_layer M6
set routing_adjustment 0.10
set routing_iterations 100
# Detailed routing starts only from a global route without overflow whose setup slack at
# the slow corner is no worse than this, in ps.
set route_slack_floor -20
# Width of the open M4 strip along the register files' pin edge.
set sram_pin_strip 0.1
# The platform's fill cells, in each threshold that the rows hold.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# ECO
# The last setup pass on the extracted layout aims at the 20 ps kept at SS, because
# detailed routing moves the worst path by a few ps either way.
set eco_setup_margin 20

# VIEWS
set view_dir $build_dir/views
set view_sdc $view_dir/$design.sdc

# REPORTS
# Worst slack in ps of one corner, and the summary that the stages write.
proc slack_ps {corner min_max} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] $min_max]}
}

proc timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] max]}]
    puts $out [format "%s setup_wns %.1f tns %.1f hold_wns %.1f" $corner [slack_ps $corner max] $tns \
      [slack_ps $corner min]]
  }
  close $out
}

# SPEED GRADE
# A grade other than the 900 MHz one changes settings in a file of its own, read last.
if {[info exists ::env(PARTITION_GRADE)] && $::env(PARTITION_GRADE) ne ""} {
  source $::env(PARTITION_GRADE)
}

# TOOL OPTIONS
# Options that only the installed router takes are kept in a hook file that the make
# include names, so that the stage scripts hold OpenROAD's own commands alone.
set tool_option_table [dict create]
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc tool_options {command} {
  global tool_option_table
  if {[dict exists $tool_option_table $command]} {
    return [dict get $tool_option_table $command]
  }
  return {}
}
