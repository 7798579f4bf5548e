source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/extract.tcl

read_views {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook cluster_eco

set block [ord::get_db_block]
set report_dir $build_dir/reports

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# ROUTED TIMING
read_routed_parasitics $build_dir/route.spef
stage_summary $report_dir/eco_before.txt {}
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco_hold_before.rpt

# REPAIR
# Detailed routing moves the clock nets in the spine, and slew and hold that the global
# route met can miss once extracted. Repair pads only the ends that miss, and may use the
# kit's delay cells for it.
set before [cell_state]
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}[tool_options repair_timing_hold]
set_dont_use $hold_delay_cells
detailed_placement
set after [cell_state]

set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] cells new, resized or moved"

# ROUTE AGAIN
# Nets on cells that changed lose their wires, and the router goes on from the rest.
if {[llength $touched] > 0} {
  set nets {}
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
  puts "eco: [dict size $nets] nets routed again"
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set handle [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORTS
extract_routed $build_dir/final.def $build_dir/final.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
stage_summary $build_dir/final_report.txt [list "eco_cells [llength $touched]" "router_violations $violations"]
