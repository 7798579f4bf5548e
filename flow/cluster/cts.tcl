source [file dirname [info script]]/settings.tcl

read_views {slow fast}
read_db $build_dir/place.odb
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook cluster_cts

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir
source [file dirname [info script]]/reports.tcl

# A buffer at a point in um, on the nearest row and site; the legaliser moves it at most
# a few sites later.
proc place_buffer {name master_name input_net x y {use CLOCK}} {
  global block db site_width row_height core_y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  # The net takes a name of its own: a cell and a net of one name break netlist readers.
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType $use
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set row [expr {round(($y - $core_y) / $row_height)}]
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_y + $row * $row_height}]]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Buffers spread evenly along a straight run, the last one at its far end; their names
# are added to the list named.
proc buffer_run {prefix master input_net from to spacing list_name {use CLOCK}} {
  upvar #0 $list_name names
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    set name ${prefix}_$index
    set net [place_buffer $name $master $net \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $use]
    lappend names $name
  }
  return $net
}

set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# TAP POINTS
# Each column's tap stands in the spine halfway between the clock pins of its two
# partitions, which face each other across it.
set tap_points {}
foreach column {0 1 2 3} {
  set north [$block findInst u_partition_$column]
  set south [$block findInst u_partition_[expr {$column + 4}]]
  lassign [box_centre [[$north findITerm clk] getBBox]] north_x north_y
  lassign [box_centre [[$south findITerm clk] getBBox]] south_x south_y
  if {abs($north_x - $south_x) > 0.1} {
    error "cts: clock pins of column $column are not aligned ($north_x, $south_x)"
  }
  lappend tap_points [list $north_x [expr {($north_y + $south_y) / 2}]]
}
set spine_y [lindex $tap_points 0 1]
set tap_x [lmap point $tap_points { lindex $point 0 }]
set split_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
  [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
puts [format "cts: spine at y %.3f, taps at x %s, split at x %.3f" $spine_y \
  [join [lmap x $tap_x { format %.3f $x }] " "] $split_x]

# SINKS
# Every load of the clk pin moves off its net: partition clock pins to their column's
# tap, the top's own registers and clock gates to the local tree of the nearest column.
set clock_net [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set local_sinks {{} {} {} {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict lappend partition_pins [expr {$index % 4}] $iterm
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  set column [expr {$x < [lindex $branch_x 0] ? 0 : $x < $split_x ? 1 : $x < [lindex $branch_x 1] ? 2 : 3}]
  lset local_sinks $column [concat [lindex $local_sinks $column] [list $iterm]]
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# TRUNK
# From the clk pin to the first row, north along the leg, then east along the spine.
set trunk_buffers {}
set start [list $trunk_leg_x $core_y]
set split [list $split_x $spine_y]
set net [place_buffer clock_trunk_0 $trunk_buffer $clock_net {*}$start]
lappend trunk_buffers clock_trunk_0
set length_leg [expr {$spine_y - $core_y}]
set length_spine [expr {$split_x - $trunk_leg_x}]
set count [expr {int(ceil(($length_leg + $length_spine) / $trunk_spacing - 1e-6))}]
set step [expr {($length_leg + $length_spine) / $count}]
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $length_leg} {
    set point [list $trunk_leg_x [expr {$core_y + $along}]]
  } else {
    set point [list [expr {$trunk_leg_x + $along - $length_leg}] $spine_y]
  }
  set net [place_buffer clock_trunk_$index $trunk_buffer $net {*}$point]
  lappend trunk_buffers clock_trunk_$index
}
set split_net $net

# H-TREE
# Two equal branches from the split, and two equal ones from each branch point, so every
# tap sees the same number of buffers and the same wire.
set tap_nets {}
foreach side {west east} branch [list [lindex $branch_x 0] [lindex $branch_x 1]] \
    columns {{0 1} {2 3}} {
  set branch_net [buffer_run clock_branch_$side $trunk_buffer $split_net $split [list $branch $spine_y] \
    $trunk_spacing trunk_buffers]
  foreach column $columns {
    set run_net [buffer_run clock_column_$column $trunk_buffer $branch_net [list $branch $spine_y] \
      [lindex $tap_points $column] $trunk_spacing trunk_buffers]
    dict set tap_nets $column $run_net
  }
}

# TAPS
# The last buffer of each column's run is its tap. It drives the two partition clock
# pins and the root of the column's local tree.
set local_nets {}
foreach column {0 1 2 3} {
  set tap_net [dict get $tap_nets $column]
  foreach iterm [dict get $partition_pins $column] {
    $iterm connect $tap_net
  }
  lassign [lindex $tap_points $column] x y
  set local_net [place_buffer clock_local_$column $local_root_buffer $tap_net [expr {$x + 2.0}] $y]
  foreach iterm [lindex $local_sinks $column] {
    $iterm connect $local_net
  }
  lappend local_nets [$local_net getName]
  puts "cts: column $column tap [$tap_net getName] drives [llength [dict get $partition_pins $column]]\
    partition pins and [llength [lindex $local_sinks $column]] local sinks"
}

# Clock gates of the top with their own branches.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getName] in $local_nets} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $gated_nets] clock gates on the local trees"

detailed_placement
foreach name [concat $trunk_buffers clock_local_0 clock_local_1 clock_local_2 clock_local_3] {
  [$block findInst $name] setPlacementStatus FIRM
}
global_connect

# LOCAL TREES
# Gated branches first, so that the local trees are balanced with the delay behind each
# gate already in place.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]
clock_tree_synthesis -clk_nets $local_nets -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

# PCLK
clock_tree_synthesis -clk_nets [get_full_name [get_nets -of_objects [get_ports pclk]]] \
  -buf_list $clock_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > $report_dir/cts_latency_before_padding.rpt

# PARTITION LATENCY
set clock_pin_slew [get_property [get_pins u_partition_0/clk] slew_max]
set partition_min [clock_tree_path [partition_model slow] min_clock_tree_path $clock_pin_slew]
set partition_max [clock_tree_path [partition_model slow] max_clock_tree_path $clock_pin_slew]
set partition_latency [expr {($partition_min + $partition_max) / 2}]
puts [format "cts: partition latency %.1f to %.1f ps after its pin at SS" $partition_min $partition_max]

# PADDING
# A padding buffer goes in ahead of a local root while the column's registers arrive
# earlier than the mean of the partition registers beside them, and stays only if it
# brings them closer.
set local_sink_pins {}
foreach column {0 1 2 3} {
  dict set local_sink_pins $column [tree_sinks [$block findNet clock_local_${column}_out]]
}
proc local_arrival {column} {
  global local_sink_pins
  mean [lmap pin [dict get $local_sink_pins $column] { arrival $pin }]
}

set padding_buffers {}
foreach column {0 1 2 3} {
  set pins [list u_partition_$column/clk u_partition_[expr {$column + 4}]/clk]
  set target [expr {[mean [lmap pin $pins { arrival $pin }]] + $partition_latency}]
  set root_input [[$block findInst clock_local_$column] findITerm A]
  set added 0
  while {[set shortfall [expr {$target - [local_arrival $column]}]] > 0} {
    set feed [$root_input getNet]
    lassign [box_centre [[$root_input getInst] getBBox]] x y
    set name clock_padding_${column}_$added
    $root_input disconnect
    set padded [place_buffer $name $padding_buffer $feed [expr {$x + 1.0}] $y]
    $root_input connect $padded
    estimate_parasitics -placement
    if {abs($target - [local_arrival $column]) >= $shortfall} {
      $root_input disconnect
      $root_input connect $feed
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $padded
      estimate_parasitics -placement
      break
    }
    lappend padding_buffers $name
    incr added
  }
  set local [local_arrival $column]
  puts [format "cts: column %d local registers at %.1f ps against %.1f, %d padding buffers" \
    $column $local $target $added]
}

# SCAN ENABLE
# The placer's buffers on scan_en give way to a trunk of its own along the spine, with a
# tap at each column's scan_en pins, because the port's budget counts from the top's
# registers and leaves the far partitions little more than the trunk's own delay.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_sinks {}
set placer_buffers {}
set nets [list $scan_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend placer_buffers $inst
    } else {
      lappend scan_sinks $iterm
    }
  }
}
foreach iterm $scan_sinks {
  $iterm disconnect
}
foreach inst $placer_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
set scan_pins {}
set scan_local {{} {} {} {}}
foreach iterm $scan_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict lappend scan_pins [expr {$index % 4}] $iterm
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  set column [expr {$x < [lindex $branch_x 0] ? 0 : $x < $split_x ? 1 : $x < [lindex $branch_x 1] ? 2 : 3}]
  lset scan_local $column [concat [lindex $scan_local $column] [list $iterm]]
}

set scan_buffers {}
lassign [box_centre [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]] - pin_y
set scan_y [expr {$spine_y + $scan_trunk_offset}]
set net [place_buffer scan_trunk_0 $trunk_buffer $scan_net $trunk_leg_x $pin_y SIGNAL]
lappend scan_buffers scan_trunk_0
set from [list $trunk_leg_x $pin_y]
set scan_local_nets {}
foreach column {0 1 2 3} {
  lassign [box_centre [[lindex [dict get $scan_pins $column] 0] getBBox]] tap_x tap_y
  set net [buffer_run scan_column_$column $trunk_buffer $net $from [list $tap_x $scan_y] \
    $scan_spacing scan_buffers SIGNAL]
  set from [list $tap_x $scan_y]
  foreach iterm [dict get $scan_pins $column] {
    $iterm connect $net
  }
  # The top's own scan flops of the column hang on a buffer that repair may grow into a tree.
  if {[llength [lindex $scan_local $column]] > 0} {
    set local [place_buffer scan_local_$column $local_root_buffer $net $tap_x $scan_y SIGNAL]
    foreach iterm [lindex $scan_local $column] {
      $iterm connect $local
    }
  }
}
puts "cts: scan_en trunk of [llength $scan_buffers] buffers to [llength $scan_sinks] pins,\
  [llength $placer_buffers] placer buffers removed"

source [file dirname [info script]]/scan_order.tcl

# The designed parts of both trees stay as built through the repairs.
set designed [concat $trunk_buffers $padding_buffers]
set_dont_touch [get_cells [concat $designed $scan_buffers]]
set_dont_touch [get_nets [concat [$clock_net getName] [lmap name [concat $designed $scan_buffers] { set name ${name}_out }]]]

detailed_placement
foreach name [concat $padding_buffers $scan_buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}
global_connect
estimate_parasitics -placement
report_clock_latency -corner slow -include_internal_latency -digits 1 > $report_dir/cts_latency_before_repair.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/cts_hold_before_repair.rpt

# REPAIR
# Hold is left to the routed stages, where it is timed on routes and repaired only where
# it misses.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt
set latency_file $report_dir/cts_latency.rpt
file delete $latency_file
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $latency_file
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $latency_file
}
stage_summary $build_dir/cts_report.txt [list \
  "padding_buffers [llength $padding_buffers]" "scan_en_trunk_buffers [llength $scan_buffers]"]

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
