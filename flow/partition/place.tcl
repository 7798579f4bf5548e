source flow/partition/settings.tcl
read_stage scan

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
global_connect

# CONSTRAINT CHECK
# Every endpoint must be timed before the placer is trusted with the netlist.
check_setup -verbose > $report_dir/check_setup.rpt
if {[file size $report_dir/check_setup.rpt] > 0} {
  error "place: check_setup found gaps, see $report_dir/check_setup.rpt"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SUPPLY CHECK
# Cells added by scan and repair must sit on both supplies.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt

# THRESHOLD SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report_dir/place_summary.rpt a]
puts $summary [format "slvt_share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
close $summary

# RESULTS
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# PICTURE
# The router draws no picture, so OpenROAD reads the DEF and saves one, with the
# estimated congestion beside it.
exec env QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/partition/picture.tcl \
  > $build_dir/picture.log 2>@1
