source [file dirname [info script]]/settings.tcl

read_views
read_verilog $::env(CLUSTER_NETLIST)
link_design svot_cluster
read_sdc $::env(CLUSTER_SDC)

# DIE
set partitions [partition_instances]
if {[llength $partitions] != 8} {
  error "floorplan: [llength $partitions] partitions found, 8 expected"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

set die_width [expr {$west_margin + 4 * $partition_width + 3 * $channel_width + $east_margin}]
set die_height [expr {2 * $edge_margin + 2 * $partition_height + $spine_width}]
set die_width [expr {ceil($die_width / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# u_partition_0..3 form the north row and 4..7 the south row, west to east. The south
# row is mirrored about x, so that every partition's pin edge faces the spine.
set south_y $edge_margin
set north_y [expr {$edge_margin + $partition_height + $spine_width}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$west_margin + $column * ($partition_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo is cut out of the rows, so no top cell touches a partition edge.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# POWER
source [file dirname [info script]]/pdn.tcl

# PINS
# The ports stay near the spine, which every stream enters or leaves. They are placed
# after the grid, so that no M6 pin lands on a strap of the margins.
set span_low [format %.3f [expr {$die_height / 2 - $port_span / 2}]]
set span_high [format %.3f [expr {$die_height / 2 + $port_span / 2}]]
# A grade that takes another's place in the chip draws every pin as the table of that
# grade's abstract has it. The shapes are drawn in the database, because place_pin centres
# a pin on the grid and gave 0.070 um for the 0.069 um that the placer had drawn.
if {[info exists grade_pin_table]} {
  set block [ord::get_db_block]
  set table [open $grade_pin_table]
  foreach line [split [read $table] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line pin layer x0 y0 x1 y1
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "floorplan: $pin of $grade_pin_table is no port"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
      ord::microns_to_dbu $value }]
    $bpin setPlacementStatus PLACED
  }
  close $table
} else {
  set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$span_low-$span_high
  set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$span_low-$span_high
  place_pin -pin_name $clock_port -layer $pin_layer_clock \
    -location [list 0 $clock_pin_offset] -force_to_die_boundary
  place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 \
    -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# FENCES
# The merge hops of columns 0 to 2 and the registers of their partition ports are fenced
# east of the column's clock tap, in the spine and in the west half of the channel above
# and below it, so that a hop's own wiring never crosses the tap. Column 3 needs none.
# Cells without a name of their own join the unit of the named cells they touch, where
# those agree. The fences guide global placement only, and the scan stage must keep a
# swapped flop in its fence.
set block [ord::get_db_block]
set unit_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_merge\.gen_hop\\\[(\d)\\\]} $name -> column]} {
    dict set unit_of $name hop_$column
  } elseif {[regexp {^gen_port\\\[(\d)\\\]} $name -> index]} {
    dict set unit_of $name hop_[expr {$index % 4}]
  } elseif {[regexp {^(u_\w+|gen_\w+\\\[\d\\\])\.} $name -> unit]} {
    dict set unit_of $name $unit
  }
}
set added 1
while {$added > 0} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set units {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fence_fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $unit_of $other_name]} {
          dict set units [dict get $unit_of $other_name] 1
        }
      }
    }
    if {[dict size $units] == 1} {
      dict set unit_of $name [dict keys $units]
      incr added
    }
  }
}

# Bounds of the spine and one fence for each column
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [partition_instances] {
  regexp {(\d+)$} [$inst getName] -> index
  if {$index >= 4} {
    set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
  }
}
set gap [ord::microns_to_dbu $hop_tap_gap]
set reach [ord::microns_to_dbu $hop_channel_reach]
foreach column {0 1 2} {
  set partition [$block findInst u_partition_$column]
  set box [$partition getBBox]
  set tap [[$partition findITerm clk] getBBox]
  set east [expr {([$box xMax] + [[[$block findInst u_partition_[expr {$column + 1}]] getBBox] xMin]) / 2}]
  set fence [odb::dbRegion_create $block hop_$column]
  odb::dbBox_create $fence [expr {([$tap xMin] + [$tap xMax]) / 2 + $gap}] $spine_low [$box xMax] $spine_high
  odb::dbBox_create $fence [$box xMax] [expr {$spine_low - $reach}] $east $spine_low
  odb::dbBox_create $fence [$box xMax] $spine_high $east [expr {$spine_high + $reach}]
  dict for {name unit} $unit_of {
    if {$unit eq "hop_$column"} {
      $fence addInst [$block findInst $name]
    }
  }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
