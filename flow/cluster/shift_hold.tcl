source [file dirname [info script]]/settings.tcl

# Hold in shift, where the resets and scan inputs are timed from the pins. A session of
# its own, since constraints of two modes can't be swapped within one.
set stage $::env(SHIFT_STAGE)
read_views {slow fast}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook cluster_$stage
set block [ord::get_db_block]
set report_dir $build_dir/reports

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/${stage}_shift_hold_before.rpt
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set added [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/${stage}_shift_hold.rpt
set lines [list [format "hold_shift_ss_ps %.1f" [worst_slack -min -corner slow]] \
  [format "hold_shift_ff_ps %.1f" [worst_slack -min -corner fast]] "shift_hold_cells $added"]
set handle [open $build_dir/${stage}_shift_report.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
