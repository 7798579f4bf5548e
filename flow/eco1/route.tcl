source flow/cluster/settings.tcl
source flow/cluster/reports.tcl
source flow/cluster/extract.tcl
source flow/eco1/settings.tcl

# Three rounds: the new nets are routed with slew, setup and hold repaired on global
# routes, then hold and setup are repaired on the extracted routes in each mode.
# Constraints of two modes can't be swapped within one session.
set round $::env(ECO1_ROUND)
set stages {route {edit route CLUSTER_SDC} func {route func CLUSTER_SDC} shift {func final CLUSTER_SHIFT_SDC}}
lassign [dict get $stages $round] input output sdc_name

read_views {slow fast}
read_db $eco1_build/$input.odb
set ::clock_tree_built 1
set sdc $::env($sdc_name)
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook eco1_route

set block [ord::get_db_block]
set report_dir $eco1_build/reports
file mkdir $report_dir

# Start cells keep their size and place: repair works only with new cells.
set handle [open $eco1_build/new_cells_$input.txt]
set new_cells [dict create]
foreach line [split [string trim [read $handle]] \n] {
  set split [string last " " $line]
  dict set new_cells [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
}
close $handle
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    lappend start_cells $inst
  }
}
set_dont_touch [lmap inst $start_cells {get_cells [$inst getName]}]
# Nets that no new cell touches keep their buffering through the slew and load repair;
# timing repair may then add cells on any net but the designed clock nets.
set eco_nets [dict create]
dict for {name kind} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
    lappend kept_nets [get_nets -quiet [$net getName]]
  }
}
set_dont_touch $kept_nets
set designed_nets [lmap name [designed_clock_nets] {get_nets $name}]
set_dont_touch $designed_nets

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc legalise {} {
  global block new_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

proc reroute {touched} {
  global block
  set nets {}
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route_around_designed -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route_around_designed -end_incremental -congestion_report_file $::report_dir/eco1_${::round}_congestion.rpt
  return [dict size $nets]
}

set before [cell_state]
remove_fillers

if {$round eq "route"} {
  # GLOBAL ROUTE OF THE NEW NETS
  reroute [dict keys $new_cells]
  estimate_parasitics -global_routing
  read_sdc $sdc
  stage_summary $report_dir/eco1_route_groute.txt {}
  repair_design
  unset_dont_touch $kept_nets
  set_dont_touch $designed_nets
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[tool_options repair_timing_hold]
  set_dont_use $hold_delay_cells
} else {
  # ROUTED TIMING
  read_routed_parasitics $eco1_build/$input.spef $sdc
  stage_summary $report_dir/eco1_${round}_before.txt {}
  if {$round eq "func"} {
    repair_design
  }
  unset_dont_touch $kept_nets
  set_dont_touch $designed_nets
  if {$round eq "func"} {
    repair_timing -setup -setup_margin $setup_margin
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    {*}[tool_options repair_timing_hold]
  set_dont_use $hold_delay_cells
}

# Cells that repair added join the new cells, by the kind of step that made them.
set after_repair [cell_state]
set loaded_cells $new_cells
set added 0
set dropped 0
dict for {name kind} $new_cells {
  if {![dict exists $after_repair $name]} {
    dict unset new_cells $name
    incr dropped
  }
}
dict for {name state} $after_repair {
  if {![dict exists $before $name]} {
    dict set new_cells $name [expr {[string match hold* $name] ? "hold" : "repeater"}]
    incr added
  }
}
puts "eco1: $added cells from repair in round $round, $dropped new cells taken out by it"
legalise

# START CELLS
set changed 0
dict for {name state} $before {
  if {[dict exists $loaded_cells $name] || [string match FILLER_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    puts "eco1: start cell $name moved, resized or removed"
    incr changed
  }
}
if {$changed > 0} {
  error "eco1: $changed start cells changed in round $round"
}

# ROUTE
set after [cell_state]
set touched {}
dict for {name state} $after {
  if {[dict exists $new_cells $name] && (![dict exists $before $name] || [dict get $before $name] ne $state
      || $round eq "route")} {
    lappend touched $name
  }
}
set drc_report $report_dir/eco1_${round}_drc.rpt
file delete $drc_report
set rerouted 0
if {[llength $touched] > 0} {
  set rerouted [reroute $touched]
  detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
write_db $eco1_build/$output.odb
write_def $eco1_build/$output.def
set handle [open $eco1_build/new_cells_$output.txt w]
dict for {name kind} $new_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco1: new cell $name is gone"
    dict unset new_cells $name
    continue
  }
  puts $handle "$name $kind"
}
close $handle
if {$output eq "final"} {
  write_verilog $eco1_build/final.v
}

# REPORTS
extract_routed $eco1_build/$output.def $eco1_build/$output.spef $sdc
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco1_${round}_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco1_${round}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_${round}_limits.rpt
set kinds [dict create]
dict for {name kind} $new_cells {
  dict incr kinds $kind
}
set lines [list "eco_cells [dict size $new_cells]" "repair_cells $added" "nets_rerouted $rerouted" \
  "router_violations $violations"]
dict for {kind count} $kinds {
  lappend lines "eco_cells_$kind $count"
}
stage_summary $eco1_build/${output}_report.txt $lines
