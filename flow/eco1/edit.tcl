source flow/cluster/settings.tcl
source flow/eco1/settings.tcl

# The netlist change on release 1.1's routed top: the blocks' cells are copied in, joined
# to the anchor nets, placed beside the logic that they serve and legalised with every
# start cell locked, clocked from new leaf buffers and stitched into the chains.
read_views {slow fast}
read_db $release_db
set block [ord::get_db_block]
set db [ord::get_db]
stage_hook eco1_edit

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient]]
}
remove_fillers

# BLOCKS
set new_cells [dict create]   ;# name -> kind
set block_ports [dict create] ;# block -> port -> net
set block_cells [dict create] ;# block -> names

proc kind_of {name master} {
  if {[string match ICG* $master]} {
    return clock
  }
  return logic
}

proc find_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $master
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {name master kind} {
  global block new_cells
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: $name exists already"
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict set new_cells $name $kind
  return $inst
}

proc load_block {tag file prefix} {
  global block_ports block_cells scan_flop_map
  set net_prefix ${prefix}eco_${tag}_
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    switch [lindex $line 0] {
      eco_cell {
        lassign $line - name master pins
        set base [regsub {_ASAP7_75t_[LRS]+$} $master {}]
        if {[dict exists $scan_flop_map $base]} {
          set master [string map [list $base [dict get $scan_flop_map $base]] $master]
        }
        set inst [new_cell $name $master [kind_of $name $master]]
        foreach {pin net} $pins {
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL"} {
            error "eco1: $master has no pin $pin"
          }
          $iterm connect [new_net $net_prefix$net]
        }
        lappend names $name
      }
      eco_port {
        lassign $line - port direction net
        dict set block_ports $tag $port [new_net $net_prefix$net]
      }
      default {
        error "eco1: unread line in $file: $line"
      }
    }
  }
  close $handle
  dict set block_cells $tag $names
  puts "eco1: block $tag, [llength $names] cells"
}

foreach {tag prefix} $eco_blocks {
  load_block $tag $eco1_build/block_$tag.tcl $prefix
}

# ANCHORS
# Each block port joins an existing net, named by a cell pin or by a top port seen from
# inside (through its input or output buffer), or takes over an existing cell pin.
proc anchor_net {kind reference} {
  global block
  switch $kind {
    pin {
      set slash [string last / $reference]
      set inst [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco1: no cell for anchor $reference"
      }
      set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: no net on anchor $reference"
      }
      return [list $iterm [$iterm getNet]]
    }
    in {
      # Through the port's hold cells and input buffer, where it has them, so that the
      # port's own load stays as it is.
      set net [[$block findBTerm $reference] getNet]
      while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(hold|input)\d+$} [$inst getName]]} {
          break
        }
        set net [[$inst findITerm Y] getNet]
        if {[string match input* [$inst getName]]} {
          break
        }
      }
      return [list {} $net]
    }
    out {
      set net [[$block findBTerm $reference] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match output* [$inst getName]] && [$iterm isOutputSignal]} {
          return [list {} [[$inst findITerm A] getNet]]
        }
      }
      return [list {} $net]
    }
  }
  error "eco1: unknown anchor kind $kind"
}

# A port written as NAME[HIGH:LOW] stands for each of its bits, with {i} in the reference
# replaced by the bit's index.
set anchor_lines {}
set handle [open $anchor_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line tag port action kind reference
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $port -> base high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend anchor_lines [list $tag "$base\[$bit\]" $action $kind [string map [list "{i}" $bit] $reference]]
    }
  } else {
    lappend anchor_lines [list $tag $port $action $kind $reference]
  }
}
close $handle

set anchor_places [dict create] ;# block net name -> anchor location
foreach line $anchor_lines {
  lassign $line tag port action kind reference
  if {![dict exists $block_ports $tag $port]} {
    error "eco1: block $tag has no port $port"
  }
  set port_net [dict get $block_ports $tag $port]
  lassign [anchor_net $kind $reference] anchor_iterm existing
  if {$anchor_iterm ne ""} {
    set box [[$anchor_iterm getInst] getBBox]
  } else {
    set box [[lindex [[$block findBTerm $reference] getBPins] 0] getBBox]
  }
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $action {
    join {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $existing
      }
      odb::dbNet_destroy $port_net
      dict set block_ports $tag $port $existing
    }
    take {
      $anchor_iterm disconnect
      $anchor_iterm connect $port_net
    }
    default {
      error "eco1: unknown anchor action $action"
    }
  }
  if {$kind ne "pin" || [llength [$existing getITerms]] <= $anchor_fanout_limit} {
    dict set anchor_places [[dict get $block_ports $tag $port] getName] $place
  }
}

# PLACEMENT
# A cell on an anchored net starts at the anchor, the rest of a block in its own region,
# in rows in the order of their names, so that the bits of one register lie together.
proc legalise {} {
  global block new_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

proc place_at {inst x y} {
  global core_box row_dbu
  set x [expr {max([$core_box xMin], min([$core_box xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {[$core_box yMin] + round(double($y - [$core_box yMin]) / $row_dbu) * $row_dbu}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set core_box [$block getCoreArea]
set row_dbu [[lindex [$block getRows] 0] getSite]
set row_dbu [$row_dbu getHeight]

foreach {tag region} $eco_regions {
  lassign [lmap value $region {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set free {}
  foreach name [lsort -dictionary [dict get $block_cells $tag]] {
    set inst [$block findInst $name]
    set anchored ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $anchor_places [$net getName]]} {
        set anchored [dict get $anchor_places [$net getName]]
        break
      }
    }
    foreach {pattern place} $eco_cell_places {
      if {[string match $pattern $name]} {
        set anchored [lmap value $place {ord::microns_to_dbu $value}]
      }
    }
    if {$anchored ne ""} {
      place_at $inst {*}$anchored
    } else {
      lappend free $inst
    }
  }
  set area 0
  foreach inst $free {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * $row_dbu}]
  }
  set columns [expr {max(1, int(($x1 - $x0) / ($row_dbu * 4)))}]
  set pitch [expr {($x1 - $x0) / double($columns)}]
  set index 0
  foreach inst $free {
    set x [expr {$x0 + ($index % $columns) * $pitch}]
    set y [expr {$y0 + ($index / $columns) * $row_dbu}]
    if {$y > $y1} {
      error "eco1: block $tag does not fit its region"
    }
    place_at $inst $x $y
    incr index
  }
}
legalise

# CLOCKS
# Each group of new flops hangs on a new leaf buffer of the cell of an existing leaf,
# driven from that leaf's own parent net, so that its insertion delay matches the leaf
# beside it. A clock gate joins the net that clocks the gate that it copies.
proc sinks_on {net} {
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend flops $iterm
      }
    }
  }
  list $flops $gates
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_leaf {pattern place} {
  global block
  set best ""
  set best_distance ""
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no clock leaf matches $pattern"
  }
  return $best
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: [$net getName] has no driver"
}

# A new leaf buffer stands beside the leaf that it copies, so that the wire that it adds to
# the parent net is short and the leaves already there keep their arrival; the new leaf
# net carries the wire to its flops.
set leaf_count 0
set flop_domain [dict create]  ;# new flop -> clock
proc hang_leaves {iterms parent master site} {
  global leaf_count clock_cluster_size block
  set places {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend places [list $y $x $iterm]
  }
  set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
  set groups [expr {([llength $places] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {([llength $places] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $places]} {incr start $size} {
    set members [lrange $places $start [expr {$start + $size - 1}]]
    set name eco1_clock_leaf_$leaf_count
    incr leaf_count
    set buffer [new_cell $name [$master getName] clock]
    set net [new_net ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member y x iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    if {$site eq ""} {
      set site [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    place_at $buffer {*}$site
    puts "eco1: $name ([$master getName]) on [$parent getName], [llength $members] sinks"
  }
}

foreach {tag port domain leaf_pattern gate_anchor} $eco_clocks {
  set net [dict get $block_ports $tag $port]
  lassign [sinks_on $net] flops gates
  set kept {}
  foreach iterm $flops {
    set name [[$iterm getInst] getName]
    dict set flop_domain $name $domain
    set joined 0
    foreach {pattern pin} $eco_clock_joins {
      if {[string match $pattern $name]} {
        lassign [anchor_net pin $pin] - leaf
        $iterm disconnect
        $iterm connect $leaf
        puts "eco1: $name joins [$leaf getName]"
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend kept $iterm
    }
  }
  set flops $kept
  if {[llength $flops] > 0} {
    set place [centre [[lindex $flops 0] getInst]]
    if {[string match pin:* $leaf_pattern]} {
      lassign [anchor_net pin [string range $leaf_pattern 4 end]] - leaf
    } else {
      set leaf [nearest_leaf $leaf_pattern $place]
    }
    set driver [leaf_driver $leaf]
    set parent [[$driver findITerm A] getNet]
    if {[string match pin:* $leaf_pattern] || [llength $flops] <= $join_leaf_limit} {
      foreach iterm $flops {
        $iterm disconnect
        $iterm connect $leaf
      }
      puts "eco1: [llength $flops] $tag flops on $port join [$leaf getName]"
    } else {
      hang_leaves $flops $parent [$driver getMaster] [centre $driver]
    }
  }
  foreach iterm $gates {
    lassign [anchor_net pin $gate_anchor] - gate_net
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $gate_net
    # The gate's own output feeds its flops through new leaves beside it, so that the
    # weak gate drives no long wire.
    set gated [[$inst findITerm GCLK] getNet]
    set template [leaf_driver [nearest_leaf $gated_leaf_pattern [centre $inst]]]
    lassign [sinks_on $gated] gated_flops -
    foreach gated_iterm $gated_flops {
      dict set flop_domain [[$gated_iterm getInst] getName] $domain
    }
    hang_leaves $gated_flops $gated [$template getMaster] [centre $inst]
    $gated setSigType CLOCK
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# LINKS
proc join_ports {from to} {
  if {$from eq $to} {
    return
  }
  foreach iterm [$to getITerms] {
    $iterm disconnect
    $iterm connect $from
  }
  odb::dbNet_destroy $to
}

foreach {from_tag from_port to_tag to_port} $eco_links {
  join_ports [dict get $block_ports $from_tag $from_port] [dict get $block_ports $to_tag $to_port]
}

# EAST EVENT
# The event takes the north margin past the full spine, with a repeater at each planned
# point.
set route_from [dict get $block_ports {*}$crossing_from]
join_ports $route_from [dict get $block_ports {*}$crossing_to]
set previous $route_from
set loads [lmap iterm [$route_from getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
  $iterm disconnect
}
set index 0
foreach point $crossing_points {
  set name eco1_repeater_$index
  set buffer [new_cell $name $crossing_buffer repeater]
  [$buffer findITerm A] connect $previous
  set previous [new_net ${name}_out]
  [$buffer findITerm Y] connect $previous
  place_at $buffer {*}[lmap value $point {ord::microns_to_dbu $value}]
  incr index
}
foreach iterm $loads {
  $iterm connect $previous
}
legalise

# SCAN
# The new flops of each clock run through their own places as a snake and join a chain
# of their clock at the hop that passes nearest; a lockup latch goes where a hop into or
# out of the run would miss hold by the stitching's margin on placement estimates.
proc read_chains {file} {
  set chains [dict create]
  set tail {}
  set handle [open $file]
  set current ""
  foreach line [split [string trimright [read $handle] \n] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock in out length]} {
      set current $chain
      dict set chains $chain [list header [list $clock $in $out $length] items {}]
    } elseif {[string match "  *" $line] && $current ne ""} {
      dict with chains $current {
        lappend items [string trim $line]
      }
    } else {
      set current ""
      lappend tail $line
    }
  }
  close $handle
  list $chains $tail
}

lassign [read_chains $release_chains] chains chain_tail

proc flop_item {item} {
  expr {[llength $item] == 1}
}

set scan_enable_count 0
set lockup_count 0
set lockup_master [find_master DLLx1_ASAP7_75t_R]

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

proc insert_run {clock_name chain_ids flops} {
  global block chains
  # snake by rows
  set places {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend places [list $y $x $inst]
  }
  set places [lsort -integer -index 0 $places]
  set rows {}
  set row {}
  set row_y ""
  foreach place $places {
    if {$row_y ne "" && [lindex $place 0] != $row_y} {
      lappend rows $row
      set row {}
    }
    lappend row $place
    set row_y [lindex $place 0]
  }
  lappend rows $row
  set order {}
  set flip 0
  foreach row $rows {
    set row [lsort -integer -index 1 $row]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach place $row {
      lappend order [lindex $place 2]
    }
    set flip [expr {!$flip}]
  }
  set first [centre [lindex $order 0]]
  set last [centre [lindex $order end]]

  # best hop
  set best ""
  foreach chain $chain_ids {
    set items [dict get $chains $chain items]
    for {set index 0} {$index < [llength $items] - 1} {incr index} {
      set a [lindex $items $index]
      set b [lindex $items [expr {$index + 1}]]
      if {![flop_item $a] || ![flop_item $b]} {
        continue
      }
      set from [$block findInst $a]
      set to [$block findInst $b]
      if {[[$to findITerm SI] getNet] ne [[$from findITerm QN] getNet]} {
        continue
      }
      lassign [centre $from] ax ay
      lassign [centre $to] bx by
      set cost [expr {abs($ax - [lindex $first 0]) + abs($ay - [lindex $first 1]) \
        + abs($bx - [lindex $last 0]) + abs($by - [lindex $last 1]) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $from $to]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no hop found for the $clock_name run"
  }
  lassign $best cost chain index from to

  set previous [qn_net $from]
  [$to findITerm SI] disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  [$to findITerm SI] connect $previous

  set names [lmap inst $order {$inst getName}]
  dict with chains $chain {
    set items [linsert $items [expr {$index + 1}] {*}$names]
  }
  puts "eco1: [llength $order] $clock_name flops join chain $chain after [$from getName]"
  list $chain [$from getName] [lindex $names 0] [lindex $names end] [$to getName]
}

# Scan enable reaches the new flops through buffers of their own, one for each leaf,
# from the scan enable net of the flop that the run follows.
proc scan_enable_for {flops source} {
  global scan_enable_count clock_cluster_size scan_enable_buffer
  set enable [[$source findITerm SE] getNet]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {leaf members} $groups {
    set name eco1_scan_enable_$scan_enable_count
    incr scan_enable_count
    set buffer [new_cell $name $scan_enable_buffer repeater]
    set net [new_net ${name}_out]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm SE] connect $net
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_at $buffer [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
}

set run_flops [dict create]
dict for {name domain} $flop_domain {
  set index 0
  foreach {pattern clock_name chain_ids} $eco_scan_runs {
    if {[string match $pattern $name] && $clock_name eq $domain} {
      dict lappend run_flops $index [$block findInst $name]
      break
    }
    incr index
  }
}
set runs {}
set index 0
foreach {pattern clock_name chain_ids} $eco_scan_runs {
  if {![dict exists $run_flops $index]} {
    error "eco1: no $clock_name flops match $pattern"
  }
  set flops [dict get $run_flops $index]
  incr index
  set run [insert_run $clock_name $chain_ids $flops]
  scan_enable_for $flops [$block findInst [lindex $run 1]]
  lappend runs $run
}
set unstitched 0
dict for {name kind} $new_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "eco1: $unstitched new flops are on no chain"
}
legalise

# LOCKUPS
estimate_parasitics -placement
read_sdc $::env(CLUSTER_SDC)
proc hold_slack {pin} {
  set slack {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {[llength $paths] > 0} {
      lappend slack [expr {[[lindex $paths 0] slack] * 1e12}]
    }
  }
  if {[llength $slack] == 0} {
    error "eco1: no hold path ends at $pin"
  }
  tcl::mathfunc::min {*}$slack
}

set lockups 0
set hop_lines {}
foreach run $runs {
  lassign $run chain before first last after
  foreach {launch capture} [list $before $first $last $after] {
    set launch_inst [$block findInst $launch]
    set capture_inst [$block findInst $capture]
    if {[[$launch_inst findITerm CLK] getNet] eq [[$capture_inst findITerm CLK] getNet]} {
      lappend hop_lines "hop $launch -> $capture same leaf"
      continue
    }
    set slack [hold_slack [get_pins [$capture_inst getName]/SI]]
    lappend hop_lines [format "hop %s -> %s hold %.1f ps" $launch $capture $slack]
    if {$slack < $lockup_hold_margin} {
      set name scan_lockup_eco1_$lockups
      incr lockups
      set latch [new_cell $name [$lockup_master getName] lockup]
      set si [$capture_inst findITerm SI]
      set data [$si getNet]
      $si disconnect
      set output [new_net ${name}_q]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect [[$launch_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $si connect $output
      place_at $latch {*}[centre $launch_inst]
      dict with chains $chain {
        set items [linsert $items [expr {[lsearch -exact $items $launch] + 1}] "$name lockup"]
      }
    }
  }
}
if {$lockups > 0} {
  legalise
}
puts [join $hop_lines \n]

# CHAIN LIST
set lines {}
dict for {chain entry} $chains {
  lassign [dict get $entry header] clock in out length
  set length 0
  foreach item [dict get $entry items] {
    if {[flop_item $item]} {
      incr length
    } elseif {[lindex $item 1] ne "lockup"} {
      incr length [lindex $item end]
    }
  }
  lappend lines "chain $chain $clock $in $out $length"
  foreach item [dict get $entry items] {
    lappend lines "  $item"
  }
}
set handle [open $eco1_build/scan_chains.txt w]
puts $handle [join [concat $lines $chain_tail] \n]
close $handle

# CHECKS
set moved 0
dict for {name state} $start_cells {
  if {[string match FILLER_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: start cell $name was removed"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    puts "eco1: start cell $name changed"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved start cells moved or changed"
}
check_placement -verbose

set kinds [dict create]
dict for {name kind} $new_cells {
  dict incr kinds $kind
}
set handle [open $eco1_build/edit_report.txt w]
dict for {kind count} $kinds {
  puts $handle "eco_cells_$kind $count"
}
puts $handle "eco_cells [dict size $new_cells]"
puts $handle "scan_lockups $lockups"
puts $handle [join $hop_lines \n]
close $handle
set handle [open $eco1_build/new_cells_edit.txt w]
dict for {name kind} $new_cells {
  puts $handle "$name $kind"
}
close $handle

write_db $eco1_build/edit.odb
write_def $eco1_build/edit.def
