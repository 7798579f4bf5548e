set level $::env(SPARES_LEVEL)
set mode_sdc $::env(SPARES_MODE_SDC)
set ::clock_tree_built 1
if {$level eq "partition"} {
  source flow/partition/settings.tcl
  set_thread_count $thread_count
  foreach lib [corner_libs FF] {
    read_liberty $lib
  }
} else {
  source flow/cluster/settings.tcl
  read_views fast
}
read_db $::env(SPARES_START)
read_sdc $mode_sdc
read_spef $::env(SPARES_START_SPEF)

# HOLD MARGIN OF EACH LEAF
# The worst hold slack at the fast corner of the registers that a leaf clocks, as capture
# ends. A spare flop on a leaf makes it later, which takes hold from those ends.
set leaf_of [dict create]
foreach pin [get_pins -quiet */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set leaf_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $net]
  }
}
set margin [dict create]
foreach pin [get_pins -quiet {*/D */SI}] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $leaf_of $cell]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  set leaf [dict get $leaf_of $cell]
  if {![dict exists $margin $leaf] || $slack < [dict get $margin $leaf]} {
    dict set margin $leaf $slack
  }
}
set handle [open $::env(SPARES_OUT) w]
dict for {leaf slack} $margin {
  puts $handle [format "%s %.1f" $leaf $slack]
}
close $handle
puts "leaves: [dict size $margin] leaves"
