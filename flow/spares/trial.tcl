set level $::env(SPARES_LEVEL)
set group $::env(SPARES_TRIAL_GROUP)
set trial_build $::env(SPARES_TRIAL_BUILD)
set started [clock seconds]
set ::clock_tree_built 1
if {$level eq "partition"} {
  source flow/partition/settings.tcl
  set_thread_count $thread_count
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs [dict get $corner_tags $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(SPARES_START)
  read_sdc $sdc_file
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
} else {
  source flow/cluster/settings.tcl
  read_views {slow fast}
  read_db $::env(SPARES_START)
  read_sdc $::env(CLUSTER_SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
source flow/spares/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $trial_build/reports
file mkdir $report_dir

# START STATE
# The fill stays in place, because the frozen check compares it with the release's.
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

# GROUP
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no spare cell $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set flop [spare spare_${group}_clk_flop_0]
set gate [spare spare_${group}_nand2_0]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match spare_${group}_buf_* [$inst getName]]} {
    lappend buffers $inst
  }
}

# FUNCTION NET
# A net whose driver and one load both lie within the radius of one of the group's
# buffers, taken off the clock tree, the scan chains, the ports and the spares.
set search_radius 3.0           ;# um, from the buffer to the net's driver and to its load
set radius [expr {round($search_radius * [$block getDbUnitsPerMicron])}]
set scan_pins {SI SE}
set candidates {}
foreach buffer $buffers {
  set here [center $buffer]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set load_distance [distance $here [center $inst]]
    if {$load_distance > $radius} {
      continue
    }
    foreach load [$inst getITerms] {
      set net [$load getNet]
      if {![$load isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]
          || [llength [$net getBTerms]] > 0 || [[$load getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} {
        continue
      }
      set scan 0
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] in $scan_pins} {
          set scan 1
        }
      }
      set driver_distance [distance $here [center [$driver getInst]]]
      if {$scan || $driver_distance > $radius} {
        continue
      }
      lappend candidates [list [expr {$load_distance + $driver_distance}] [$net getName] $load $buffer $driver]
    }
  }
}
if {[llength $candidates] == 0} {
  error "trial: no function net near group $group"
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] cost net_name load buffer driver
set net [$block findNet $net_name]
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts "trial: [$buffer getName] into $net_name from [[$driver getInst] getName] to $load_name,\
  [format %.2f [expr {double($cost) / [$block getDbUnitsPerMicron]}]] um"

# BAD EDIT
# A resized spare, only to show that the frozen check sees a change under the metal.
set resized {}
if {[info exists ::env(SPARES_TRIAL_RESIZE)] && $::env(SPARES_TRIAL_RESIZE) ne ""} {
  lassign $::env(SPARES_TRIAL_RESIZE) resized master
  [spare $resized] swapMaster [$db findMaster $master]
  puts "trial: $resized resized to $master"
}

# METAL EDIT
# A tie net left with its tie alone keeps it and loses its wire. A removed net would leave
# the tie without a connection, and the netlist would then drop it.
set changed [dict create]
set open_ties {}
set created {}
proc changed_net {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}

proc cut_tie {iterm} {
  global open_ties
  set tie_net [$iterm getNet]
  $iterm disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    lappend open_ties $tie_net
  } else {
    changed_net $tie_net
  }
}

proc new_net {name} {
  global block created
  set net [odb::dbNet_create $block $name]
  lappend created $name
  changed_net $net
  return $net
}

# Cells and nets of the release may carry dont_touch from its repair rounds, which the
# database enforces on every connection. The flag is lifted from what the edit rewires and
# set again after it.
set guarded {}
foreach object [list [$load getInst] $buffer $flop $gate $net [[$buffer findITerm A] getNet] \
    [[$flop findITerm D] getNet] [[$gate findITerm A] getNet]] {
  if {[$object isDoNotTouch]} {
    lappend guarded $object
    $object setDoNotTouch 0
  }
}

set global_start_ms [clock milliseconds]
global_route_start
changed_net $net
if {$resized ne ""} {
  foreach iterm [[$block findInst $resized] getITerms] {
    if {[$iterm isInputSignal]} {
      changed_net [$iterm getNet]
    }
  }
}

# Buffer between the driver and one load
set buffer_input [$buffer findITerm A]
cut_tie $buffer_input
$buffer_input connect $net
set buffered [new_net [$buffer getName]_y]
$load disconnect
$load connect $buffered
[$buffer findITerm Y] connect $buffered

# Flop on the buffered net, its output into the gate
set flop_input [$flop findITerm D]
cut_tie $flop_input
$flop_input connect $buffered
set flop_output [new_net [$flop getName]_qn]
[$flop findITerm QN] connect $flop_output
set gate_input [$gate findITerm A]
cut_tie $gate_input
$gate_input connect $flop_output
foreach object $guarded {
  $object setDoNotTouch 1
}

foreach wired [concat [dict values $changed] $open_ties] {
  if {[$wired getWire] ne "NULL"} {
    odb::dbWire_destroy [$wired getWire]
  }
}
set congestion_report $report_dir/trial_congestion.rpt
file delete $congestion_report
global_route_end $congestion_report
set global_route_ms [expr {[clock milliseconds] - $global_start_ms}]

# OVERFLOW
# Edges are told apart by their box, and those that the release's own route lists are
# left out of the count of new ones.
proc congestion_edges {file} {
  set edges [dict create]
  if {![file exists $file]} {
    return $edges
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    regexp {^violation type: (.*)$} $line -> kind
    if {[regexp {bbox = (.*) on Layer} $line -> box]} {
      dict set edges "$kind $box" 1
    }
  }
  close $handle
  return $edges
}

set release_build [file dirname $::env(SPARES_START)]
set release_edges [congestion_edges $release_build/reports/spares_congestion.rpt]
set trial_edges [congestion_edges $congestion_report]
set new_edges 0
foreach edge [dict keys $trial_edges] {
  if {![dict exists $release_edges $edge]} {
    incr new_edges
  }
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
set drc_report $report_dir/trial_drc.rpt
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

# Nets that the router moved to make way
set after_route [wire_state]
set moved {}
dict for {name shape} $before_route {
  if {![dict exists $changed $name] && (![dict exists $after_route $name] || [dict get $after_route $name] ne $shape)} {
    lappend moved $name
  }
}
set unrouted {}
dict for {name wired} $changed {
  if {[$wired getWire] eq "NULL"} {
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
    puts "trial: cell $name moved, resized or removed"
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0 && $resized eq ""} {
  error "trial: [llength $changed_cells] cells changed"
}

# RESULTS
write_db $trial_build/final.odb
write_def $trial_build/final.def
write_verilog $trial_build/final.v
set handle [open $trial_build/trial_report.txt w]
puts $handle "group $group"
puts $handle "buffer [$buffer getName]"
puts $handle "function_net $net_name"
puts $handle "driver [[$driver getInst] getName]/[[$driver getMTerm] getName]"
puts $handle "load $load_name"
puts $handle "flop [$flop getName]"
puts $handle "gate [$gate getName]/A"
puts $handle "nets_changed [dict size $changed]"
puts $handle "nets_created [llength $created]"
puts $handle "dont_touch_lifted [llength $guarded]"
puts $handle "ties_left_open [llength $open_ties]"
puts $handle "open_ties_with_wire $open_wired"
puts $handle "overflow_edges [dict size $trial_edges]"
puts $handle "overflow_edges_release [dict size $release_edges]"
puts $handle "overflow_edges_new $new_edges"
puts $handle "router_violations $violations"
puts $handle "other_nets_moved [llength $moved]"
puts $handle "changed_nets_unrouted [llength $unrouted]"
puts $handle "cells_changed [llength $changed_cells]"
puts $handle "global_route_s [format %.1f [expr {$global_route_ms / 1000.0}]]"
puts $handle "detailed_route_s [format %.1f [expr {$detailed_route_ms / 1000.0}]]"
puts $handle "wall_s [expr {[clock seconds] - $started}]"
foreach line $guide_cells {
  puts $handle "net_gcells $line"
}
foreach tie_net $open_ties {
  puts $handle "tie_left_open [$tie_net getName]"
}
foreach name $moved {
  puts $handle "net_moved $name"
}
foreach name $changed_cells {
  puts $handle "cell_changed $name"
}
close $handle
