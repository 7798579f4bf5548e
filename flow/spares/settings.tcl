# SPARE CELLS
set spare_tie_output L

# ROUTE
if {$level eq "partition"} {
  proc global_route_start {} {
    global_route -start_incremental
  }

  proc global_route_end {report} {
    global_route -end_incremental -congestion_report_file $report
  }
} else {
  proc global_route_start {} {
    global_route_around_designed -start_incremental
  }

  proc global_route_end {report} {
    global_route_around_designed -end_incremental -congestion_report_file $report
  }
}

# EXTRACTION
# Each level is extracted as its own flow extracts it for sign-off.
proc extract_level {} {
  global level spares_build rc_rules report_dir sdc
  if {$level eq "partition"} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spares_build/final.spef
    read_spef $spares_build/final.spef
    timing_summary $report_dir/spares.rpt
  } else {
    extract_routed $spares_build/final.def $spares_build/final.spef $sdc
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/spares_setup.rpt
  report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/spares_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/spares_limits.rpt
}
