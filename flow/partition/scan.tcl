source flow/partition/settings.tcl
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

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
# Every register that may shift becomes the scan flop of the same drive and threshold.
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
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

set scan_en [$block findNet scan_en]
set scan_flops {}
set kept_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_flop_map {
    if {![string match ${plain}_ASAP7_75t_* $name]} {
      continue
    }
    if {[excluded [$inst getName]]} {
      lappend kept_flops $inst
      break
    }
    set flop [replace_master $inst [$db findMaster [string map [list $plain $scan] $name]]]
    [$flop findITerm SE] connect $scan_en
    lappend scan_flops $flop
    break
  }
}
puts "scan: [llength $scan_flops] scan flops, [llength $kept_flops] registers kept out"

# FIRST PLACEMENT
# A quick placement gives each flop a place, and the chains follow those places.
global_placement -density $place_density -random_seed $place_seed

# ORDER
# The flops are cut into as many strips as chains, west to east, with equal counts. Each
# chain climbs the west half of its strip and comes back down the east half, so that it
# starts and ends at the south edge where the scan pins are.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}

proc by_y {a b} {
  expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}

set ordered [lsort -command by_x $scan_flops]
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $ordered $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $strip $half end]]]
  lappend chains [concat $up $down]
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low. That driver goes, and a buffer from the last flop takes
  # its place at the port.
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [lindex $chains $chain]]"
  foreach inst [lindex $chains $chain] {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "scan: chains of [lmap chain $chains { llength $chain }] flops"

write_db $build_dir/scan.odb
