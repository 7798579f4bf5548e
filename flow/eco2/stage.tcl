set eco2_build $::env(ECO2_BUILD)
set until $::env(ECO2_UNTIL)
set started [clock seconds]
set ::clock_tree_built 1
source flow/cluster/settings.tcl
source flow/cluster/extract.tcl
read_views {slow fast}
read_db $::env(ECO2_START)
set sdc $::env(CLUSTER_SDC)
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The spares' route and extraction procedures serve the top as they did for release 1.3.
set level cluster
set spares_build $eco2_build
set report_dir $eco2_build/reports
source flow/spares/settings.tcl
file mkdir $report_dir
set block [ord::get_db_block]

# START STATE
# Fill and decap stay where they are: the frozen check compares every cell, fill too.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set data {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
      dict set state [$net getName] $data
    }
  }
  return $state
}

set start_state [cell_state]
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# CONNECTION LIST
set taps {}
set edits {}
set handle [open $::env(ECO2_CONNECTIONS)]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    tap {
      if {[llength $words] < 3} {
        error "eco2: line $number: tap needs a net and a description"
      }
      lappend taps [lindex $words 1]
    }
    pin {
      if {[llength $words] != 4} {
        error "eco2: line $number: pin needs an instance, a pin and a net"
      }
      lappend edits [lrange $words 1 3]
    }
    default {
      error "eco2: line $number: unknown entry [lindex $words 0]"
    }
  }
}
close $handle

foreach name $taps {
  if {[$block findNet $name] eq "NULL"} {
    error "eco2: tapped net $name is not in the layout"
  }
}
set targets [lsort -unique [lmap edit $edits {lindex $edit 2}]]
foreach name $taps {
  if {$name ni $targets} {
    error "eco2: tapped net $name is joined by no pin"
  }
}

# Every listed pin must exist, and a net that the layout lacks must be a new one.
set new_nets {}
set touched {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} {
      error "eco2: $net_name is neither in the layout nor a new net"
    }
    if {$net_name ni $new_nets} {
      lappend new_nets $net_name
    }
  } else {
    if {[string match eco2_* $net_name]} {
      error "eco2: new net $net_name is already in the layout"
    }
    if {$net_name ni $taps} {
      error "eco2: $net_name is joined but not listed as tapped"
    }
    lappend touched $net
  }

  # A spare's input leaves its own tie and its output is open; a start cell's pin leaves a
  # function net.
  set old [$iterm getNet]
  if {[regexp {^spare_([^_]+)_} $inst_name -> group]} {
    if {[$iterm isInputSignal] && ($old eq "NULL" || ![string match spare_${group}_tie_*_low [$old getName]])} {
      error "eco2: $inst_name/$pin_name is not on its own tie"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "eco2: $inst_name/$pin_name already drives [$old getName]"
    }
  } elseif {$old eq "NULL" || [string match spare_* [$old getName]]} {
    error "eco2: $inst_name/$pin_name is on no function net"
  }
  lappend touched $inst
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
  }
}

# Cells and nets of the release carry dont_touch from release 1.2's repair rounds, which
# the database enforces on every connection. The flag is lifted from what the change
# rewires and set again after it.
set guarded {}
foreach object [lsort -unique $touched] {
  if {[$object isDoNotTouch]} {
    lappend guarded $object
    $object setDoNotTouch 0
  }
}

# METAL EDIT
# A tie left without loads keeps its net, which then has no wire: a removed net would
# leave the tie unconnected, and the netlist would drop it.
set changed [dict create]
set open_ties {}
proc changed_net {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}

set global_start_ms [clock milliseconds]
global_route_start
foreach name $new_nets {
  changed_net [odb::dbNet_create $block $name]
}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$old eq $net} {
    error "eco2: $inst_name/$pin_name is already on $net_name"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    changed_net $old
  }
  $iterm connect $net
  changed_net $net
}
dict for {name net} $changed {
  if {[string match spare_*_tie_*_low $name] && [llength [$net getITerms]] == 1} {
    lappend open_ties $net
    dict unset changed $name
  }
}
foreach object $guarded {
  $object setDoNotTouch 1
}
puts "eco2: [llength $edits] pins moved, [llength $new_nets] nets created, [dict size $changed] nets changed,\
  [llength $open_ties] ties cut, dont_touch lifted and set again on [llength $guarded] objects"

foreach wired [concat [dict values $changed] $open_ties] {
  if {[$wired getWire] ne "NULL"} {
    odb::dbWire_destroy [$wired getWire]
  }
}
set congestion_report $report_dir/eco2_congestion.rpt
file delete $congestion_report
global_route_end $congestion_report
if {![file exists $congestion_report]} {
  set handle [open $congestion_report w]
  puts $handle "no gcell edge over capacity"
  close $handle
}
set global_route_ms [expr {[clock milliseconds] - $global_start_ms}]

# NEW PATHS ON THE ROUTER'S ESTIMATE
# Every path through a load of a net that the change created or tapped, at SS for setup
# and at FF for hold, in the functional mode.
proc new_path_report {file} {
  global new_nets taps
  set pins {}
  foreach name [concat $new_nets $taps] {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set handle [open $file w]
  close $handle
  foreach pin $pins {
    report_checks -path_delay max -through $pin -corner slow -digits 1 -format end >> $file
    report_checks -path_delay min -through $pin -corner fast -digits 1 -format end >> $file
  }
  report_checks -path_delay max -through $pins -corner slow -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -through $pins -corner fast -digits 1 -fields {slew cap fanout} >> $file
}

estimate_parasitics -global_routing
new_path_report $report_dir/eco2_new_paths_global.rpt
if {$until eq "global_route"} {
  write_db $eco2_build/global_route.odb
  puts "eco2: stopped after global route, [expr {[clock seconds] - $started}] s"
  exit
}

set guide_cells {}
dict for {name wired} $changed {
  set cells [dict create]
  foreach guide [$wired getGuides] {
    set box [$guide getBox]
    dict set cells "[$box xMin] [$box yMin]" 1
  }
  lappend guide_cells "$name [dict size $cells]"
}

# DETAILED ROUTE
set before_route [wire_state]
set drc_report $report_dir/eco2_drc.rpt
file delete $drc_report
set detailed_start_ms [clock milliseconds]
detailed_route -output_drc $drc_report -top_routing_layer $top_routing_layer -verbose 1
set detailed_route_ms [expr {[clock milliseconds] - $detailed_start_ms}]
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# Nets that the router moved to make way. The designed clock nets must keep their wires.
set after_route [wire_state]
set moved {}
dict for {name shape} $before_route {
  if {![dict exists $changed $name] && (![dict exists $after_route $name] || [dict get $after_route $name] ne $shape)} {
    lappend moved $name
  }
}
set designed_moved {}
foreach name [designed_clock_nets] {
  if {$name in $moved || [dict exists $changed $name]} {
    lappend designed_moved $name
  }
}
if {[llength $designed_moved] > 0} {
  error "eco2: designed clock nets rerouted: $designed_moved"
}
set unrouted {}
dict for {name wired} $changed {
  if {[$wired getWire] eq "NULL" && [llength [$wired getITerms]] > 1} {
    lappend unrouted $name
  }
}
set open_wired 0
foreach tie_net $open_ties {
  if {[$tie_net getWire] ne "NULL"} {
    incr open_wired
  }
}

# START CELLS UNCHANGED
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
set changed_cells {}
dict for {name state} $start_state {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  error "eco2: [llength $changed_cells] start cells moved, resized or removed"
}
if {[llength [$block getInsts]] != [dict size $start_state]} {
  error "eco2: the layout has [llength [$block getInsts]] cells, the start [dict size $start_state]"
}
if {[llength $unrouted] > 0} {
  error "eco2: nets left without wire: $unrouted"
}

# RESULTS
write_db $eco2_build/final.odb
write_def $eco2_build/final.def
write_verilog $eco2_build/final.v
set handle [open $eco2_build/stage_report.txt w]
puts $handle "pins_moved [llength $edits]"
puts $handle "nets_created [llength $new_nets]"
puts $handle "nets_changed [dict size $changed]"
puts $handle "ties_cut [llength $open_ties]"
puts $handle "cut_ties_with_wire $open_wired"
puts $handle "dont_touch_lifted [llength $guarded]"
puts $handle "router_violations $violations"
puts $handle "other_nets_moved [llength $moved]"
puts $handle "cells_changed [llength $changed_cells]"
puts $handle "global_route_s [format %.1f [expr {$global_route_ms / 1000.0}]]"
puts $handle "detailed_route_s [format %.1f [expr {$detailed_route_ms / 1000.0}]]"
foreach line $guide_cells {
  puts $handle "net_gcells $line"
}
foreach tie_net $open_ties {
  puts $handle "tie_cut [$tie_net getName]"
}
foreach name [lsort [dict keys $changed]] {
  puts $handle "net_changed $name"
}
foreach name $moved {
  puts $handle "net_moved $name"
}
close $handle

# EXTRACTION AND NEW PATHS
extract_level
new_path_report $report_dir/eco2_new_paths.rpt
puts "eco2: done, [expr {[clock seconds] - $started}] s"
