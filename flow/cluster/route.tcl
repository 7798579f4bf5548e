source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/extract.tcl

read_views {slow fast}
read_db $build_dir/clock_route.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook cluster_route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $build_dir/reports
set spine_dir $build_dir/spine
file mkdir $report_dir $spine_dir

# The congestion report lists each gcell edge over its adjusted capacity. The router
# writes none for a route without overflow, so the file is cleared before each route.
proc overflow {file} {
  set total 0
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  close $handle
  return $total
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete $report_dir/congestion_first.rpt $report_dir/congestion.rpt
global_route_around_designed -allow_congestion -congestion_report_file $report_dir/congestion_first.rpt -verbose
estimate_parasitics -global_routing
# The SDC is read again, so that the port budgets count from the register nearest the
# mean clock arrival on these wires.
read_sdc $::env(CLUSTER_SDC)
stage_summary $report_dir/groute_before_repair.txt [list "overflow [overflow $report_dir/congestion_first.rpt]"]

# REPAIR ON GLOBAL ROUTES
# The spine is routed again in full after the repair, because an incremental route leaves
# the overflow that the new buffers bring where it lands. The designed clock nets keep the
# wires of their own step through it. Hold is repaired only where it misses the margin.
# scan_en is free while the design is repaired, so that its tree meets the slew limit
# at the scan flops, and held at 0 again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
if {[llength $port_hold_inputs] > 0} {
  puts "route: [repair_port_hold $route_hold_margin -global_routing] hold cells before port registers"
  set_dont_touch [port_hold_nets]
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}[tool_options repair_timing_hold]
if {[llength $port_hold_inputs] > 0} {
  unset_dont_touch [port_hold_nets]
}
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
global_connect
global_route_around_designed -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set overflow [overflow $report_dir/congestion.rpt]
stage_summary $report_dir/groute.txt [list "overflow $overflow"]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/groute_hold.rpt

# SPINE
# The band between the two rows of partitions, from their placed outlines.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set partition_boxes {}
foreach inst [partition_instances] {
  set box [$inst getBBox]
  regexp {(\d+)$} [$inst getName] -> index
  if {$index >= 4} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if {$index < 4} {
    lappend partition_boxes [list [$box xMin] [$box xMax]]
  }
}
set cuts {}
foreach column {0 1 2 3} {
  lassign [lindex $partition_boxes $column] low high
  lappend cuts [list column_$column [expr {($low + $high) / 2}]]
  if {$column < 3} {
    lappend cuts [list channel_$column [expr {($high + [lindex $partition_boxes [expr {$column + 1}] 0]) / 2}]]
  }
}

# Gcell capacity and usage over the spine and a few gcells beyond it, for the map.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set margin [ord::microns_to_dbu 3.0]
set handle [open $spine_dir/gcells.txt w]
puts $handle "# spine [ord::dbu_to_microns $south_top] [ord::dbu_to_microns $north_bottom] um"
foreach cut $cuts {
  puts $handle "# cut [lindex $cut 0] [ord::dbu_to_microns [lindex $cut 1]]"
}
puts $handle "# layer x_um y_um width_um height_um capacity usage"
foreach layer_name [list M2 M3 M4 M5 M6 M7] {
  set layer [$tech findLayer $layer_name]
  for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
    set y [lindex $grid_y $row]
    set next_y [lindex $grid_y [expr {$row + 1}]]
    if {$next_y < $south_top - $margin || $y > $north_bottom + $margin} {
      continue
    }
    for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
      set x [lindex $grid_x $column]
      set next_x [lindex $grid_x [expr {$column + 1}]]
      puts $handle [format "%s %.3f %.3f %.3f %.3f %d %d" $layer_name [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {$next_x - $x}]] \
        [ord::dbu_to_microns [expr {$next_y - $y}]] \
        [expr {int([$grid getCapacity $layer $column $row])}] [expr {int([$grid getUsage $layer $column $row])}]]
    }
  }
}
close $handle

# Tracks across each cut: the wires are the nets whose route guides on the layer cross the
# cut, one for each gcell row; the tracks are those of the layer inside the spine, less
# those that a supply strap across the cut covers with its spacing.
set cut_layers [lmap name $spine_cut_layers { $tech findLayer $name }]
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {$layer ni $cut_layers || [$box yMax] <= $south_top || [$box yMin] >= $north_bottom} {
      continue
    }
    foreach cut $cuts {
      lassign $cut name x
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set wires "$name [$layer getName]" "[$net getName] [$box yMin]" 1
      }
    }
  }
}

set handle [open $spine_dir/cuts.txt w]
puts $handle "# cut x_um layer wires tracks"
foreach cut $cuts {
  lassign $cut name x
  foreach layer $cut_layers {
    set track_grid [$block findTrackGrid $layer]
    lassign [$track_grid getGridPatternY 0] origin count step
    set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape getTechLayer] eq $layer && [$shape xMin] <= $x && [$shape xMax] >= $x} {
            lappend straps [list [expr {[$shape yMin] - $keep_out}] [expr {[$shape yMax] + $keep_out}]]
          }
        }
      }
    }
    set tracks 0
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$origin + $index * $step}]
      if {$y <= $south_top || $y >= $north_bottom} {
        continue
      }
      set covered 0
      foreach strap $straps {
        if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
          set covered 1
        }
      }
      incr tracks [expr {!$covered}]
    }
    set key "$name [$layer getName]"
    set used [expr {[dict exists $wires $key] ? [dict size [dict get $wires $key]] : 0}]
    puts $handle [format "%s %.3f %s %d %d" $name [ord::dbu_to_microns $x] [$layer getName] $used $tracks]
  }
}
close $handle

# GATE
# Detailed routing starts only from a global route without overflow, and with setup that
# repair can still close, since a far miss only wastes the router's time.
set wns [worst_slack -max -corner slow]
if {$overflow > 0} {
  error "route: $overflow tracks of overflow at global route, see $report_dir/congestion.rpt"
}
if {$wns < $route_slack_floor} {
  error [format "route: setup misses by %.1f ps at global route, see %s" $wns $report_dir/groute_setup.rpt]
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
# The database and the DEF go out before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# REPORTS
extract_routed $build_dir/route.def $build_dir/route.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.rpt
stage_summary $build_dir/route_report.txt [list "overflow $overflow" "router_violations $violations" \
  "hold_cells $hold_cells"]
