source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

# One corner a session, as sign-off times it, so that no other corner's latency mixes in.
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
read_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics estimated
}
set block [ord::get_db_block]

# PARTITION PINS
# Insertion counts from the clk pin; every figure is a latest rising arrival.
set pins {}
set lines [list "corner $corner" "parasitics $parasitics"]
foreach inst [partition_instances] {
  set pin [$inst getName]/clk
  dict set pins $pin [arrival $pin]
  lappend lines [format "insertion_%s_ps %.1f" [$inst getName] [dict get $pins $pin]]
}
set pin_arrivals [dict values $pins]
set pin_first [tcl::mathfunc::min {*}$pin_arrivals]
set pin_last [tcl::mathfunc::max {*}$pin_arrivals]
lappend lines [format "insertion_partition_pins_ps %.1f %.1f" $pin_first $pin_last] \
  [format "partition_pin_spread_ps %.1f" [expr {$pin_last - $pin_first}]]

# PARTITION REGISTERS
# From the view: earliest and latest register after the pin.
set slew [get_property [get_pins u_partition_0/clk] slew_max]
set inner_min [clock_tree_path [partition_model $corner] min_clock_tree_path $slew]
set inner_max [clock_tree_path [partition_model $corner] max_clock_tree_path $slew]
lappend lines [format "partition_latency_ps %.1f %.1f" $inner_min $inner_max]

# LOCAL TREES
set top_arrivals {}
foreach column {0 1 2 3} {
  set arrivals [lmap pin [tree_sinks [$block findNet clock_local_${column}_out]] { arrival $pin }]
  lappend lines [format "local_%d_ps %.1f %.1f %.1f (%d registers)" $column \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  lappend top_arrivals {*}$arrivals
}

# CLUSTER
# The partitions' registers are taken at the ends of the view's range, so the skew is an
# estimate until the partition is timed flat.
set first [tcl::mathfunc::min [tcl::mathfunc::min {*}$top_arrivals] [expr {$pin_first + $inner_min}]]
set last [tcl::mathfunc::max [tcl::mathfunc::max {*}$top_arrivals] [expr {$pin_last + $inner_max}]]
lappend lines [format "cluster_insertion_ps %.1f %.1f" $first $last] \
  [format "cluster_skew_estimate_ps %.1f" [expr {$last - $first}]]

set pclk_arrivals [lmap pin [tree_sinks [[$block findBTerm pclk] getNet]] { arrival $pin }]
lappend lines [format "pclk_ps %.1f %.1f" [tcl::mathfunc::min {*}$pclk_arrivals] \
  [tcl::mathfunc::max {*}$pclk_arrivals]]

set handle [open $build_dir/reports/${stage}_clock_$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
