# LOCKUP LATCHES
# Where a chain leaves one clock leaf for another and the hop would miss hold by the
# margin below, a latch on the launching leaf holds the bit for half a shift period, so
# that shift hold does not depend on the skew between them. Hops between leaves of one
# branch mostly meet hold as they are, and a latch, clocked in functional use as well,
# costs more power than it saves there.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]   ;# transparent while its clock is low
set lockup_prefix scan_lockup
set scan_cut_wires 10            ;# scan wires across a spine cut, at most
set lockup_cut_gap 2.16          ;# um, between a spine cut and a lockup placed beside it
set lockup_hold_margin 10        ;# ps, on placement estimates, above the ECO's hold margin
set run_strip_width 0.54         ;# um, of the strips that a run snakes through
set partition_chain_list $::env(PARTITION_CHAINS)

# PARTITION CHAINS
set partition_lengths [dict create]
set handle [open $partition_chain_list]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
    dict set partition_lengths $chain $length
  }
}
close $handle

# SPINE CUTS
# The middle of each column and of each channel between columns, west to east.
set spine_cuts {}
set columns {}
foreach inst [partition_instances] {
  regexp {(\d+)$} [$inst getName] -> index
  if {$index < 4} {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
foreach column $columns next [lrange $columns 1 end] {
  lassign $column low high
  lappend spine_cuts [expr {($low + $high) / 2}]
  if {$next ne ""} {
    lappend spine_cuts [expr {($high + [lindex $next 0]) / 2}]
  }
}

proc segment {x} {
  global spine_cuts
  set index 0
  foreach cut $spine_cuts {
    if {$x >= $cut} {
      incr index
    }
  }
  return $index
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# CHAINS AS STITCHED
# A chain runs from its scan_in port through flops and partitions to the cell that drives
# its scan_out port. Signal buffers on the links are followed, and removed once idle.
proc tail_pin {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set upstream_driver NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream_driver [$iterm getInst]
      }
    }
    if {$upstream_driver eq "NULL" || [llength [$upstream getITerms]] != 2 ||
        ![string match BUF* [[$upstream_driver getMaster] getName]]} {
      return $input
    }
    set net $upstream
  }
}

proc chain_inputs {net chain tail} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $tail || $pin eq "SI" || ([[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]")} {
          lappend found $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc trace_chain {chain tail} {
  global block
  set items {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set inputs [chain_inputs $net $chain $tail]
    if {[llength $inputs] != 1} {
      error "scan: chain $chain has [llength $inputs] scan inputs on [$net getName]"
    }
    set iterm [lindex $inputs 0]
    if {$iterm eq $tail} {
      return $items
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend items [list partition $inst]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    } else {
      lappend items [list flop $inst]
      set net [[$inst findITerm QN] getNet]
    }
  }
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc release {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  remove_idle_buffers $net
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]

set chain_clock [dict create]
set chain_stops [dict create]
set chain_tail [dict create]
set clock_flops [dict create]
foreach chain $chains {
  set tail [tail_pin $chain]
  set items [trace_chain $chain $tail]
  if {[llength $items] == 0} {
    error "scan: chain $chain is empty"
  }
  set first [lindex $items 0 1]
  set clock_pin [expr {[[$first getMaster] isBlock] ? "clk" : "CLK"}]
  set clock [get_property [lindex [get_property [get_pins [$first getName]/$clock_pin] clocks] 0] name]
  set stops {}
  foreach item $items {
    lassign $item kind inst
    if {$kind eq "partition"} {
      lappend stops $inst
    } else {
      dict lappend clock_flops $clock $inst
    }
  }
  if {[llength $stops] > 0 && ![dict exists $partition_lengths $chain]} {
    error "scan: the partition's chain list has no chain $chain"
  }
  dict set chain_clock $chain $clock
  dict set chain_stops $chain $stops
  dict set chain_tail $chain $tail
}

foreach chain $chains {
  foreach inst [dict get $chain_stops $chain] {
    release [$inst findITerm "scan_in\[$chain\]"]
  }
  release [dict get $chain_tail $chain]
}
dict for {clock flops} $clock_flops {
  foreach inst $flops {
    release [$inst findITerm SI]
  }
}

proc partition_flops {chain} {
  global chain_stops partition_lengths
  set stops [llength [dict get $chain_stops $chain]]
  if {$stops == 0} {
    return 0
  }
  expr {$stops * [dict get $partition_lengths $chain]}
}

# RUNS
# A run is one leaf's flops within one stretch between spine cuts. It snakes through
# narrow strips across the spine, so that it covers its stretch along x once, because the
# spine's tracks along x are about two thirds used and those across it about a quarter.
proc snake {members} {
  global run_strip_width
  set width [ord::microns_to_dbu $run_strip_width]
  set strips [dict create]
  foreach member $members {
    dict lappend strips [expr {[lindex $member 1] / $width}] $member
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set column [lsort -integer -index 2 [dict get $strips $strip]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

proc clock_runs {flops} {
  set groups [dict create]
  foreach inst $flops {
    lassign [centre_of [$inst getBBox]] x y
    dict lappend groups [list [segment $x] [[[$inst findITerm CLK] getNet] getName]] [list $inst $x $y]
  }
  set runs {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend runs [list [lindex $key 0] [expr {$sum / [llength $members]}] [snake $members]]
  }
  lsort -integer -index 1 [lsort -integer -index 0 $runs]
}

# SHARES
# The chains of one clock come out equally long, the partitions' flops counted. Runs are
# dealt west to east to the chain that is furthest behind its share, so that every chain
# picks up its flops along its whole way. A chain that passes partitions takes no run west
# of its first one: its scan input then reaches a partition first, whose own tree gives
# the port's hold a margin that a top flop there lacks.
proc stop_place {chain stop} {
  set x [lindex [centre_of [[$stop findITerm "scan_in\[$chain\]"] getBBox]] 0]
  list [segment $x] $x
}

proc passed {place part x} {
  expr {[lindex $place 0] < $part || ([lindex $place 0] == $part && [lindex $place 1] <= $x)}
}

proc deal_runs {clock runs} {
  global chain_clock chain_stops
  set members [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  set total 0
  foreach run $runs {
    incr total [llength [lindex $run 2]]
  }
  foreach chain $members {
    incr total [partition_flops $chain]
  }
  set shares [dict create]
  set dealt [dict create]
  set index 0
  foreach chain $members {
    set length [expr {$total / [llength $members] + ($index < $total % [llength $members])}]
    set share [expr {$length - [partition_flops $chain]}]
    if {$share < 0} {
      error "scan: chain $chain holds more than the balanced length $length in the partitions"
    }
    dict set shares $chain $share
    dict set dealt $chain {}
    incr index
  }
  set taken [dict create]
  foreach chain $members {
    dict set taken $chain 0
  }
  foreach run $runs {
    lassign $run part x run_flops
    set best ""
    foreach chain $members {
      set share [dict get $shares $chain]
      set stops [dict get $chain_stops $chain]
      if {$share == 0 || ([llength $stops] > 0 && ![passed [stop_place $chain [lindex $stops 0]] $part $x])} {
        continue
      }
      set behind [expr {([dict get $taken $chain] + [llength $run_flops] / 2.0) / $share}]
      if {$best eq "" || $behind < $best_behind} {
        set best $chain
        set best_behind $behind
      }
    }
    dict lappend dealt $best $run
    dict incr taken $best [llength [lindex $run 2]]
  }
  return $dealt
}

# ORDER
# A chain passes its partitions in the order of the RTL's links. Runs go between the
# partitions by the stretch they lie in and by the x of the partitions' scan inputs, so
# that the chain crosses each spine cut once. Within one stretch the run with the nearest
# end comes next, where a step along the spine counts four times one across it.
proc reach {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) / 4}
}

proc chain_order {chain runs start} {
  global chain_stops
  set stops [dict get $chain_stops $chain]
  set groups [dict create]
  foreach run $runs {
    lassign $run part x
    set slot 0
    foreach stop $stops {
      if {[passed [stop_place $chain $stop] $part $x]} {
        incr slot
      }
    }
    dict lappend groups [expr {$slot * 100 + $part}] $run
  }

  set order {}
  set here $start
  set slot 0
  foreach key [lsort -integer [dict keys $groups]] {
    while {$slot < $key / 100} {
      set stop [lindex $stops $slot]
      lappend order [list partition $stop]
      set here [centre_of [[$stop findITerm "scan_out\[$chain\]"] getBBox]]
      incr slot
    }
    set left [dict get $groups $key]
    while {[llength $left] > 0} {
      set best -1
      set index 0
      foreach run $left {
        set path [lindex $run 2]
        foreach end {0 end} {
          set distance [reach $here [lrange [lindex $path $end] 1 2]]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_end $end
            set best_distance $distance
          }
        }
        incr index
      }
      set path [lindex $left $best 2]
      set left [lreplace $left $best $best]
      if {$best_end eq "end"} {
        set path [lreverse $path]
      }
      foreach member $path {
        lappend order [list flop [lindex $member 0]]
      }
      set here [lrange [lindex $path end] 1 2]
    }
  }
  while {$slot < [llength $stops]} {
    lappend order [list partition [lindex $stops $slot]]
    incr slot
  }
  return $order
}

# LOCKUP PLACES
# A latch stands beside its launching flop, on the same side of any spine cut.
set lockup_count 0
set lockup_segment [dict create]
proc place_lockup {data_net clock_net location} {
  global block lockup_master lockup_prefix lockup_count spine_cuts lockup_cut_gap row_height core_y
  global lockup_segment
  set name ${lockup_prefix}_$lockup_count
  incr lockup_count
  set inst [odb::dbInst_create $block $lockup_master $name]
  set output_net [odb::dbNet_create $block ${name}_q]
  [$inst findITerm D] connect $data_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm Q] connect $output_net

  lassign $location centre y
  dict set lockup_segment $name [segment $centre]
  set gap [ord::microns_to_dbu $lockup_cut_gap]
  set width [$lockup_master getWidth]
  set x [expr {$centre - $width / 2}]
  set y [expr {$y - [$lockup_master getHeight] / 2}]
  foreach cut $spine_cuts {
    if {$centre < $cut && $x + $width > $cut - $gap} {
      set x [expr {$cut - $gap - $width}]
    } elseif {$centre >= $cut && $x < $cut + $gap} {
      set x [expr {$cut + $gap}]
    }
  }
  set row_dbu [ord::microns_to_dbu $row_height]
  set origin [ord::microns_to_dbu $core_y]
  set y [expr {$origin + round(double($y - $origin) / $row_dbu) * $row_dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $output_net]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string map {[ _ ] {}} $pin]"]
    $iterm connect $net
  }
  return $net
}

proc input_pin {chain item} {
  lassign $item kind inst
  if {$kind eq "partition"} {
    return [$inst findITerm "scan_in\[$chain\]"]
  }
  if {$kind eq "lockup"} {
    return [$inst findITerm D]
  }
  $inst findITerm SI
}

proc output_pin {chain item} {
  lassign $item kind inst
  if {$kind eq "partition"} {
    return "scan_out\[$chain\]"
  }
  if {$kind eq "lockup"} {
    return Q
  }
  return QN
}

proc launch_clock {item} {
  lassign $item kind inst
  if {$kind eq "partition"} {
    return [[$inst findITerm clk] getNet]
  }
  [$inst findITerm CLK] getNet
}

proc launch_place {chain item} {
  lassign $item kind inst
  if {$kind eq "partition"} {
    set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
  } else {
    set box [$inst getBBox]
  }
  centre_of $box
}

# STITCH
set chain_order_items [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
  set flops {}
  if {[dict exists $clock_flops $clock]} {
    set flops [dict get $clock_flops $clock]
  }
  set dealt [deal_runs $clock [clock_runs $flops]]
  foreach chain [lsort -integer [dict keys $dealt]] {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set start [centre_of [[lindex [$in_bterm getBPins] 0] getBBox]]
    set order [chain_order $chain [dict get $dealt $chain] $start]
    set items {}
    set previous [$in_bterm getNet]
    set last ""
    foreach item $order {
      [input_pin $chain $item] connect $previous
      set previous [output_net [lindex $item 1] [output_pin $chain $item]]
      lappend items $item
      set last $item
    }
    [dict get $chain_tail $chain] connect $previous
    dict set chain_order_items $chain $items
  }
}

# HOPS BETWEEN LEAVES
# A hop from one leaf of the top to another takes a lockup latch where it misses the
# margin before any repair. A hop into or out of a partition joins the partition's own
# tree to a leaf of the top, whose arrivals the padding has brought to the partition
# registers' mean, and takes one only where it misses hold: a latch behind a partition
# hangs on the column's tap, well ahead of every register, and would stand out in the
# clock tree's figures.
estimate_parasitics -placement
proc hold_slack {pin} {
  set slack {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {[llength $paths] > 0} {
      lappend slack [expr {[[lindex $paths 0] slack] * 1e12}]
    }
  }
  if {[llength $slack] == 0} {
    error "scan: no hold path ends at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$slack
}

set boundary_hops 0
set boundary_lockups 0
set boundary_worst ""
set leaf_hops 0
set leaf_lockups 0
set leaf_worst ""
foreach chain [lsort -integer [dict keys $chain_order_items]] {
  set items [dict get $chain_order_items $chain]
  set updated {}
  set last ""
  foreach item $items {
    set boundary [expr {$last ne "" && "partition" in [list [lindex $last 0] [lindex $item 0]]}]
    set leaf_change [expr {$last ne "" && !$boundary && [launch_clock $last] ne [launch_clock $item]}]
    if {$boundary || $leaf_change} {
      set iterm [input_pin $chain $item]
      set slack [hold_slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$boundary} {
        incr boundary_hops
        if {$boundary_worst eq "" || $slack < $boundary_worst} {
          set boundary_worst $slack
        }
        set short [expr {$slack < 0}]
      } else {
        incr leaf_hops
        if {$leaf_worst eq "" || $slack < $leaf_worst} {
          set leaf_worst $slack
        }
        set short [expr {$slack < $lockup_hold_margin}]
      }
      if {$short} {
        set net [$iterm getNet]
        $iterm disconnect
        lassign [place_lockup $net [launch_clock $last] [launch_place $chain $last]] latch output
        $iterm connect $output
        lappend updated [list lockup $latch]
        incr [expr {$boundary ? "boundary_lockups" : "leaf_lockups"}]
      }
    }
    lappend updated $item
    set last $item
  }
  dict set chain_order_items $chain $updated
}
puts [format "scan: %d hops into or out of partitions, worst hold %.1f ps before repair, %d lockup latches there" \
  $boundary_hops $boundary_worst $boundary_lockups]
puts [format "scan: %d hops between leaves of the top, worst hold %.1f ps before repair, %d lockup latches there" \
  $leaf_hops $leaf_worst $leaf_lockups]

# LEGALISATION
# The flops stay where they are while the lockups find their sites, so that no flop leaves
# its stretch of the spine. A lockup that the legaliser pushed across a cut goes back to
# its own stretch, further from the cut, and is legalised again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set edges [concat [list -1] $spine_cuts [list [[$block getDieArea] xMax]]]
for {set round 1} {1} {incr round} {
  detailed_placement
  set strays {}
  dict for {name part} $lockup_segment {
    set inst [$block findInst $name]
    if {[segment [lindex [centre_of [$inst getBBox]] 0]] != $part} {
      lappend strays $inst $part
    }
  }
  if {[llength $strays] == 0} {
    break
  }
  if {$round == 5} {
    error "scan: [expr {[llength $strays] / 2}] lockup latches stay across a spine cut from their launching flops"
  }
  puts "scan: [expr {[llength $strays] / 2}] lockup latches moved back across a spine cut"
  set gap [expr {($round + 1) * [ord::microns_to_dbu $lockup_cut_gap]}]
  foreach {inst part} $strays {
    set box [$inst getBBox]
    if {[lindex [centre_of $box] 0] < [lindex $edges $part]} {
      set x [expr {[lindex $edges $part] + $gap}]
    } else {
      set x [expr {[lindex $edges [expr {$part + 1}]] - $gap - [$box dx]}]
    }
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CUT CROSSINGS
# Each scan wire is counted from its driver to its load as a straight run along x, and a
# pass through a partition from its scan input to its scan output.
set cut_wires [lrepeat [llength $spine_cuts] 0]
set scan_wire 0
set scan_wire_x 0
proc hop {to} {
  global spine_cuts cut_wires scan_wire scan_wire_x here
  set low [expr {min([lindex $here 0], [lindex $to 0])}]
  set high [expr {max([lindex $here 0], [lindex $to 0])}]
  set index 0
  foreach cut $spine_cuts {
    if {$low < $cut && $cut < $high} {
      lset cut_wires $index [expr {[lindex $cut_wires $index] + 1}]
    }
    incr index
  }
  set scan_wire [expr {$scan_wire + [span $here $to]}]
  set scan_wire_x [expr {$scan_wire_x + abs([lindex $here 0] - [lindex $to 0])}]
  set here $to
}

set chain_lines {}
set chain_lengths {}
set lockup_total 0
foreach chain [lsort -integer [dict keys $chain_order_items]] {
  set clock [dict get $chain_clock $chain]
  set here [centre_of [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]]
  set length 0
  set lockups 0
  set lines {}
  foreach item [dict get $chain_order_items $chain] {
    lassign $item kind inst
    switch $kind {
      partition {
        hop [centre_of [[$inst findITerm "scan_in\[$chain\]"] getBBox]]
        set here [centre_of [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
        set flops [dict get $partition_lengths $chain]
        incr length $flops
        lappend lines "  [$inst getName] scan_in\[$chain\] scan_out\[$chain\] $flops"
      }
      lockup {
        hop [centre_of [$inst getBBox]]
        incr lockups
        lappend lines "  [$inst getName] lockup"
      }
      flop {
        hop [centre_of [$inst getBBox]]
        incr length
        lappend lines "  [$inst getName]"
      }
    }
  }
  hop [centre_of [[[dict get $chain_tail $chain] getInst] getBBox]]
  hop [centre_of [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]]
  lappend chain_lines "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] $length" {*}$lines
  lappend chain_lengths $length
  incr lockup_total $lockups
  puts "scan: chain $chain on $clock, $length flops, $lockups lockup latches"
}
puts "scan: $lockup_total lockup latches, scan wires across the spine cuts west to east: $cut_wires"
foreach wires $cut_wires cut $spine_cuts {
  if {$wires > $scan_cut_wires} {
    error "scan: $wires scan wires cross the spine cut at x [ord::dbu_to_microns $cut] um, $scan_cut_wires planned"
  }
}

# SHIFT HOLD BEFORE REPAIR
# Every hop of a chain ends at a flop's or a partition's scan input or at a lockup's data
# pin. The functional session times them as shift does, because scan_en only selects the
# input. The first hop of each chain starts at its scan_in port, whose budget counts from
# the mean clock arrival, and is reported apart.
estimate_parasitics -placement
set hop_ends {}
set entry_ends {}
dict for {chain items} $chain_order_items {
  foreach item $items {
    set iterm [input_pin $chain $item]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$item eq [lindex $items 0]} {
      lappend entry_ends $name
    } else {
      lappend hop_ends $name
    }
  }
}
set hold_lines {}
foreach ends [list $hop_ends $entry_ends] label {scan_hold scan_entry_hold} {
  set pins [get_pins $ends]
  foreach corner {slow fast} tag {ss ff} {
    set worst [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1 -sort_by_slack]
    set short [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    lappend hold_lines [format "%s_%s_ps %.1f" $label $tag [expr {[[lindex $worst 0] slack] * 1e12}]] \
      "${label}_short_$tag [llength $short]"
  }
}
report_checks -path_delay min -corner fast -to [get_pins $hop_ends] -group_path_count 10 -digits 1 \
  > $report_dir/cts_scan_hold_before_repair.rpt
report_checks -path_delay min -corner fast -to [get_pins $entry_ends] -group_path_count 10 -digits 1 \
  >> $report_dir/cts_scan_hold_before_repair.rpt

set lines [concat [list "scan_chain_flops $chain_lengths" "scan_lockups $lockup_total" \
  [format "scan_wire_um %.0f" [ord::dbu_to_microns $scan_wire]] \
  [format "scan_wire_along_spine_um %.0f" [ord::dbu_to_microns $scan_wire_x]] \
  "scan_boundary_lockups $boundary_lockups" [format "scan_boundary_hold_ps %.1f" $boundary_worst] \
  "scan_leaf_hops $leaf_hops" "scan_leaf_lockups $leaf_lockups" [format "scan_leaf_hold_ps %.1f" $leaf_worst] \
  "scan_cut_wires $cut_wires"] $hold_lines]
set handle [open $build_dir/cts_scan_report.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# CHAIN LIST
# The scan stage's list of registers kept out closes the file.
set handle [open $build_dir/scan_chains.txt]
set old_lines [split [string trimright [read $handle] \n] \n]
close $handle
set handle [open $build_dir/scan_chains_cts.txt w]
puts $handle [join [concat $chain_lines [lrange $old_lines [lsearch -glob $old_lines "kept *"] end]] \n]
close $handle
