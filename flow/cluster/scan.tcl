source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# A register's domain is the clock port found by walking back from its clock pin through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB\d|CKBUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# SDFH keeps the D, CLK and QN pins of DFFHQN and adds SE and SI. The database swaps
# masters only between cells of equal pin count, so the flop is made anew under its name.
proc replace_master {inst master} {
  global block
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set scan_en [port_net scan_en]
set domain_flops [dict create]
foreach {clock chain} $scan_domains {
  dict set domain_flops $clock {}
}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_ASAP7_75t_} $master_name -> plain]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $scan_flop_map $plain]} {
    lappend kept [list $name $master_name "no scan twin"]
    continue
  }
  if {[excluded $name]} {
    lappend kept [list $name $master_name "synchronizer"]
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_flops $clock]} {
    error "scan: $name is clocked from '$clock', which has no chain"
  }
  set scan_master [$db findMaster [string map [list $plain [dict get $scan_flop_map $plain]] $master_name]]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin of $master_name"
  }
  set flop [replace_master $inst $scan_master]
  [$flop findITerm SE] connect $scan_en
  dict lappend domain_flops $clock $flop
}
foreach {clock chain} $scan_domains {
  puts "scan: [llength [dict get $domain_flops $clock]] scan flops on $clock"
}
puts "scan: [llength $kept] registers kept out"

# FIRST PLACEMENT
# A quick placement gives each flop a place, and the chains follow those places.
global_placement -density $place_density -random_seed $place_seed

# ORDER
# The placement stage stitches the chains again by location once the cells are legal, so
# this order serves only the scan netlist. Each clock gate's flops form one run of the
# chain, because a hop between the branches of two gates meets hold only with delay cells.
# Flops on a clock port are cut into bins along the die. Runs go west to east by
# centroid, each snaking through narrow strips from its end nearer the last flop.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc snake {flops} {
  global scan_strip_width
  set width [ord::microns_to_dbu $scan_strip_width]
  set strips [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend strips [expr {$x / $width}] [list $inst $y]
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -integer -index 1 [dict get $strips $strip]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc chain_order {flops} {
  global scan_root_bin
  set bin [ord::microns_to_dbu $scan_root_bin]
  set runs [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      append key :[expr {[lindex [centre $inst] 0] / $bin}]
    }
    dict lappend runs $key $inst
  }
  set placed {}
  dict for {key members} $runs {
    set sum 0
    foreach inst $members {
      incr sum [lindex [centre $inst] 0]
    }
    lappend placed [list $members [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach run [lsort -integer -index 1 $placed] {
    set path [snake [lindex $run 0]]
    if {[llength $order] > 0 &&
        [distance [lindex $order end] [lindex $path end]] < [distance [lindex $order end] [lindex $path 0]]} {
      set path [lreverse $path]
    }
    lappend order {*}$path
  }
  return $order
}

# STITCH
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A cell that no longer drives anything goes, and so, in turn, do the ties and buffers
# that only fed it.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan: [$inst getName] ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

set buffer_master [$db findMaster $scan_out_buffer]
set chain_file [open $build_dir/scan_chains.txt w]
foreach {clock chain} $scan_domains {
  set flops [chain_order [dict get $domain_flops $clock]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties these scan outputs low. The tie and its buffer go, and a buffer from the
  # last flop takes their place at the port.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
}
puts $chain_file "kept [llength $kept]"
foreach item $kept {
  puts $chain_file "  [join $item { }]"
}
close $chain_file

global_connect
write_db $build_dir/scan.odb
