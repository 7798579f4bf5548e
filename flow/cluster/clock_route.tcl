source [file dirname [info script]]/settings.tcl

read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook cluster_clock_route

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# DESIGNED NETS ALONE
# The trunk, the H-tree and the column runs are routed before any other net, so they take
# the straight tracks along the spine, and the later routes go round them. Every other
# signal net is opened for the route and joined again afterwards. Nets on cells that are
# dont_touch can't be opened, and their wires are dropped again after the route.
set designed [designed_clock_nets]
set opened {}
set unopened {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $designed} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  set fixed [expr {[$net isDoNotTouch]}]
  foreach iterm $pins {
    if {[[$iterm getInst] isDoNotTouch]} {
      set fixed 1
    }
  }
  if {$fixed} {
    lappend unopened $net
    continue
  }
  lappend opened [list $net $pins]
  foreach iterm $pins {
    $iterm disconnect
  }
}
puts "clock_route: [llength $designed] designed nets, [llength $opened] nets opened, [llength $unopened] left"

global_route -verbose
detailed_route -output_drc $report_dir/clock_route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1

foreach net $unopened {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach item $opened {
  lassign $item net pins
  foreach iterm $pins {
    $iterm connect $net
  }
}

# CHECK
set violations 0
if {[file exists $report_dir/clock_route_drc.rpt]} {
  set handle [open $report_dir/clock_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
if {[lsort $routed] ne [lsort $designed]} {
  error "clock_route: wires on [llength $routed] nets, [llength $designed] designed"
}
if {$violations > 0} {
  error "clock_route: $violations routing violations, see $report_dir/clock_route_drc.rpt"
}
report_wire_length -net $designed -detailed_route -verbose -file $report_dir/clock_route_wires.txt

write_db $build_dir/clock_route.odb
write_def $build_dir/clock_route.def
