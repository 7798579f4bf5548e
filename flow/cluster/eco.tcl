source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/extract.tcl

# Two rounds, one a mode: the functional round repairs slew, setup and hold, the shift
# round hold alone. Constraints of two modes can't be swapped within one session.
set mode $::env(ECO_MODE)
set stages {func {route eco_func CLUSTER_SDC} shift {eco_func final CLUSTER_SHIFT_SDC}}
lassign [dict get $stages $mode] input output sdc_name

read_views {slow fast}
read_db $build_dir/$input.odb
set ::clock_tree_built 1
set sdc $::env($sdc_name)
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
read_routed_parasitics $build_dir/$input.spef $sdc
stage_summary $report_dir/eco_${mode}_before.txt {}
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco_${mode}_hold_before.rpt

# REPAIR
# Repair pads only the ends that miss, and may use the kit's delay cells for it.
set before [cell_state]
set instances_before [llength [$block getInsts]]
remove_fillers
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $hold_delay_cells
set hold_start [llength [$block getInsts]]
if {[llength $port_hold_inputs] > 0} {
  puts "eco: [repair_port_hold $hold_margin {}] hold cells before port registers"
  set_dont_touch [port_hold_nets]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  {*}[tool_options repair_timing_hold]
if {[llength $port_hold_inputs] > 0} {
  unset_dont_touch [port_hold_nets]
}
set hold_cells [expr {[llength [$block getInsts]] - $hold_start}]
set_dont_use $hold_delay_cells
detailed_placement
set after [cell_state]

set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] cells new, resized or moved, $hold_cells of them for hold"

# ROUTE AGAIN
# Nets on cells that changed lose their wires, and the router goes on from the rest. The
# designed clock nets are dont_touch and keep theirs.
set drc_report $report_dir/eco_${mode}_drc.rpt
file delete $drc_report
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
  global_route_around_designed -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route_around_designed -end_incremental
  detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1
  puts "eco: [dict size $nets] nets routed again"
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
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
if {$output eq "final"} {
  write_verilog $build_dir/final.v
}

# REPORTS
extract_routed $build_dir/$output.def $build_dir/$output.spef $sdc
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_${mode}_limits.rpt
stage_summary $build_dir/${output}_report.txt [list "eco_cells [llength $touched]" "hold_cells $hold_cells" \
  "router_violations $violations"]
