set level $::env(SPARES_LEVEL)
set spares_build $::env(SPARES_BUILD)
set ::clock_tree_built 1
if {$level eq "partition"} {
  source flow/partition/settings.tcl
  set_thread_count $thread_count
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs [dict get $corner_tags $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(SPARES_START)
  set sdc $sdc_file
  read_sdc $sdc
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
} else {
  source flow/cluster/settings.tcl
  source flow/cluster/extract.tcl
  read_views {slow fast}
  read_db $::env(SPARES_START)
  set sdc $::env(CLUSTER_SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
source flow/spares/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $spares_build/reports
file mkdir $report_dir

# START CELLS
# Every cell of the released layout is locked while the spares go in, and its master,
# place and orientation are compared at the end.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

remove_fillers
set start_state [cell_state]
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# SPARE CELLS
# The plan's places are legal sites in the free rows; each cell is set there and locked.
set spare_cells {}
set tie_nets {}
set clocked_leaves [dict create]

proc spare_cell {name master x y orient} {
  global block db spare_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "spares: can't create $name of $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend spare_cells $name
}

# A tie net is named after its tie with a suffix, since a netlist can't give a net and a
# cell one name.
proc spare_tie {tie cell pins} {
  global block tie_nets spare_tie_output
  set net [odb::dbNet_create $block ${tie}_low]
  [[$block findInst $tie] findITerm $spare_tie_output] connect $net
  foreach pin $pins {
    [[$block findInst $cell] findITerm $pin] connect $net
  }
  lappend tie_nets $net
}

proc spare_clock {cell leaf} {
  global block clocked_leaves
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "spares: no leaf net $leaf"
  }
  [[$block findInst $cell] findITerm CLK] connect $net
  dict set clocked_leaves $leaf $net
}

source $spares_build/plan.tcl
global_connect
puts "spares: [llength $spare_cells] cells, [llength $tie_nets] tie nets, [dict size $clocked_leaves] clock leaves"

# ROUTE
# Tie nets are new. A leaf that takes a spare flop keeps its wire, and the router adds the
# stub to it. At the top the designed clock nets keep their wires.
set congestion_report $report_dir/spares_congestion.rpt
file delete $congestion_report
global_route_start
global_route_end $congestion_report

# The router writes the report only when some gcell edge is over capacity.
if {![file exists $congestion_report]} {
  set handle [open $congestion_report w]
  puts $handle "no gcell edge over capacity"
  close $handle
}

# Each tie net must stay inside one gcell, so that a metal change cuts one short wire.
set crossing 0
foreach net $tie_nets {
  set guides [$net getGuides]
  set cells {}
  foreach guide $guides {
    set box [$guide getBox]
    dict set cells "[$box xMin] [$box yMin]" 1
  }
  if {[dict size $cells] > 1} {
    puts "spares: tie net [$net getName] spans [dict size $cells] gcells"
    incr crossing
  }
}

set drc_report $report_dir/spares_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}

# START CELLS UNCHANGED
set changed 0
dict for {name state} $start_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    puts "spares: start cell $name moved, resized or removed"
    incr changed
  }
}
if {$changed > 0} {
  error "spares: $changed start cells changed"
}

# RESULTS
write_db $spares_build/final.odb
write_def $spares_build/final.def
write_verilog $spares_build/final.v
set handle [open $spares_build/stage_report.txt w]
puts $handle "spare_cells [llength $spare_cells]"
puts $handle "tie_nets [llength $tie_nets]"
puts $handle "tie_nets_across_gcells $crossing"
puts $handle "clock_leaves [dict size $clocked_leaves]"
puts $handle "router_violations $violations"
close $handle
extract_level
