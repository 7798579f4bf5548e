source flow/partition/settings.tcl
set ::clock_tree_built 1
read_stage cts {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_routing_layers

# SRAM PIN EDGES
# The register files leave M4 open for 0.1 um along their pin edge, and their supply
# bars start 0.048 um in. Where an M5 track crosses the pins, the router drops vias on
# them whose M4 cover reaches the bars. An M5 obstruction over that strip keeps pin
# access planar on M4, as on the node banks.
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round($sram_pin_strip * $dbu)}]
set pin_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set side ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      set side west
    } elseif {[$pin_box xMax] == [$box xMax]} {
      set side east
    }
  }
  if {$side eq "west"} {
    lappend pin_strips [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
      [expr {[$box xMin] + $strip}] [$box yMax]]
  } elseif {$side eq "east"} {
    lappend pin_strips [odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] \
      [$box xMax] [$box yMax]]
  }
}

# GLOBAL ROUTE
file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_iterations $routing_iterations -congestion_report_file $report_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
timing_summary $report_dir/groute_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
timing_summary $report_dir/groute.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/groute_hold.rpt
write_db $build_dir/groute.odb

# GATE
# Detailed routing starts only from global routes without overflow and with setup near
# met. The router keeps a route with a little overflow, and each gcell edge left over is
# an entry of its congestion report.
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set overflow [expr {[overflow_count $report_dir/congestion.rpt] +
  [overflow_count $report_dir/congestion_repair.rpt]}]
set wns [slack_ps slow max]
set summary [open $report_dir/groute.rpt a]
puts $summary "overflow $overflow gcell edges"
close $summary
if {$overflow > 0} {
  error "route: $overflow gcell edges overflow at global route, see $report_dir/congestion.rpt"
}
if {$wns < $route_slack_floor} {
  error [format "route: setup misses by %.1f ps at global route, see %s" $wns $report_dir/groute_setup.rpt]
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1

# The strips served the router alone. Left in, they would overlap the supply straps.
foreach obstruction $pin_strips {
  odb::dbObstruction_destroy $obstruction
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $report_dir/antenna.rpt
drt::check_drc -output_file $report_dir/route_check_drc.rpt

# RESULTS
# The database and the DEF go out before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v

# REPORTS
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
timing_summary $report_dir/route.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_hold.rpt
report_clock_latency -corner slow -digits 1 > $report_dir/route_latency.rpt
report_clock_latency -corner fast -digits 1 >> $report_dir/route_latency.rpt
report_clock_skew -corner slow -digits 1 >> $report_dir/route_latency.rpt
report_design_area >> $report_dir/route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.rpt
