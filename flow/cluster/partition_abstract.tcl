source [file dirname [info script]]/settings.tcl

# One corner a session, because with several loaded every model gets the slow corner's
# clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}

# PARTITION DATABASE
# The latest stage of the partition that has its grid: outline, pins and supply straps
# are fixed from then on, a placed stage gives the model its wires, and a stage with the
# clock tree gives it the tree's latency.
set partition_odb [expr {[info exists ::env(PARTITION_ODB)] ? $::env(PARTITION_ODB) : ""}]
set placed 0
if {$partition_odb ne "" && [file exists $partition_odb]} {
  read_db $partition_odb
  puts "abstract: from the partition database $partition_odb"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
} else {
  # STAND-IN
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_verilog $::env(PARTITION_NETLIST)
  link_design $partition_master
  puts "abstract: stand-in of $stand_in_side um from $::env(PARTITION_NETLIST)"

  initialize_floorplan -site $site \
    -die_area [list 0 0 $stand_in_side $stand_in_side] \
    -core_area [list 0 0 $stand_in_side $stand_in_side]
  source $platform_dir/openRoad/make_tracks.tcl

  # Pins on the south edge alone, the clock in the middle.
  place_pin -pin_name clk -layer $stand_in_pin_layer -location [list [expr {$stand_in_side / 2}] 0] \
    -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports {down_valid down_node down_data[*]}] -group -order
  set_io_pin_constraint -pin_names [get_ports {ivl_valid ivl_data[*]}] -group -order
  place_pins -ver_layers $stand_in_pin_layer -hor_layers M4 \
    -exclude top:* -exclude left:* -exclude right:* -min_distance 4 -min_distance_in_tracks

  # Supply pins on M6 straps, as the partition grid ends, VDD and VSS alternating.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set side [ord::microns_to_dbu $stand_in_side]
  set half_width [expr {[ord::microns_to_dbu $stand_in_strap_width] / 2}]
  set pitch [ord::microns_to_dbu $stand_in_strap_pitch]
  foreach {name use} {VDD POWER VSS GROUND} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $use
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INOUT
    $term setSigType $use
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    for {set y $offset} {$y + $half_width < $side} {incr y $pitch} {
      odb::dbBox_create $pin $m6 0 [expr {$y - $half_width}] $side [expr {$y + $half_width}]
    }
  }

  # Every layer of the partition is closed to the top's wires, but for its pins.
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $side $side
  }
}

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/svot_partition.lef
}

set tree_built 0
if {$placed} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set tree_built 1
    }
  }
}

# TIMING VIEW
# The model is written from the partition's constraints less their driving cells, which
# would otherwise add the clock port's driver to every arc.
set model_sdc $build_dir/svot_partition_model.sdc
set source_file [open $::env(PARTITION_SDC)]
set target_file [open $model_sdc w]
foreach line [split [read $source_file] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $target_file $line
  }
}
close $source_file
close $target_file
set ::clock_tree_built $tree_built
read_sdc $model_sdc
if {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name svot_partition_$corner -cell_name $partition_master \
  $build_dir/svot_partition_$corner.lib
puts "abstract: $corner model, clock tree [expr {$tree_built ? "propagated" : "ideal"}]"
