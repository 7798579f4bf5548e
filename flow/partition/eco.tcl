source flow/partition/settings.tcl
set ::clock_tree_built 1
read_stage route {slow fast}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -clock $clock_routing_layers

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# ROUTED TIMING
read_spef $build_dir/route.spef
timing_summary $report_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits_before.rpt

# REPAIR
# Repair runs once more on the extracted layout, for setup with a margin of its own and
# for hold with that of the earlier stages.
set before [cell_state]
remove_fillers
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold

# PORT BUFFERS
# Sign-off wants a buffer at every switching port before any logic, and a hold delay
# cell counts as one. Repair takes out input buffers that do not pay, which left
# scan_mode on its clock gates and reset bypasses alone.
set clock_port_net [[$block findBTerm clk] getNet]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || $net eq $clock_port_net} {
    continue
  }
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![regexp {^(BUF|HB|INV|DFF|SDF)} [$first getName]]} {
    regsub -all {[^A-Za-z0-9]+} [$term getName] _ name
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name input_buffer_$name -net_name ${name}_buffered
    puts "eco: buffer at input [$term getName]"
  }
}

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
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $report_dir/eco_final_drc.rpt

# RESULTS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# REPORTS
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
timing_summary $report_dir/eco.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
report_clock_latency -corner slow -digits 1 > $report_dir/eco_latency.rpt
report_clock_latency -corner fast -digits 1 >> $report_dir/eco_latency.rpt
report_clock_skew -corner slow -digits 1 >> $report_dir/eco_latency.rpt
report_clock_skew -corner fast -hold -digits 1 >> $report_dir/eco_latency.rpt
report_design_area >> $report_dir/eco.rpt

# CELL COUNTS
# Hold buffers of every stage carry the repair's name prefix.
set cells 0
set slvt 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set summary [open $report_dir/eco.rpt a]
puts $summary [format "cells %d, hold buffers %d, slvt_share %.1f%%" $cells $hold_cells [expr {100.0 * $slvt / $cells}]]
close $summary
