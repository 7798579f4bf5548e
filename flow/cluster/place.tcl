source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/scan.odb
read_sdc $::env(CLUSTER_SDC)
foreach {port value} $functional_case {
  set_case_analysis $value [get_ports $port]
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REPAIR
# Every port that switches gets a buffer of its own at the pin.
buffer_ports
estimate_parasitics -placement
# Nets under case analysis, scan_en among them, are buffered as well.
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build_dir/place_report.txt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build_dir/place_hold.rpt

# Utilization is the top's own: its cells, taps aside, over the rows that are left
# beside the partitions and their halos.
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cell_count
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc worst_path {group} {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set summary [list \
  "wns_ss_ps [format %.1f [sta::worst_slack -max]]" \
  "tns_ss_ps [format %.1f [sta::total_negative_slack -max]]" \
  "whs_ss_ps [format %.1f [sta::worst_slack -min]]" \
  "worst_clk [worst_path clk]" \
  "worst_pclk [worst_path pclk]" \
  "worst_asynchronous [worst_path asynchronous]" \
  "worst_path_delay [worst_path {path delay}]" \
  "top_cells $cell_count" \
  "top_cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]" \
  "top_row_area_um2 [format %.1f [expr {$row_area / $dbu / $dbu}]]" \
  "top_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]" \
  "case_analysis $functional_case" \
  "partition_timing $partition_lib"]

# The same figures with the constraints as written, scan_mode and scan_en left free.
foreach {port value} $functional_case {
  unset_case_analysis [get_ports $port]
}
lappend summary "wns_free_scan_ps [format %.1f [sta::worst_slack -max]]" \
  "tns_free_scan_ps [format %.1f [sta::total_negative_slack -max]]" \
  "worst_clk_free_scan [worst_path clk]"
set file [open $report w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

write_db $build_dir/place.odb
write_def $build_dir/place.def
