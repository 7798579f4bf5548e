source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/scan.odb
read_sdc $::env(CLUSTER_SDC)
foreach {port value} $functional_case {
  set_case_analysis $value [get_ports $port]
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPINE
set block [ord::get_db_block]
set spine_blockages {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box dx] > [$box dy]} {
      lappend spine_blockages [create_blockage -max_density $hop_spine_density -region [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]]
    }
  }
}

# SCAN CHAINS
# The scan inputs are left open until the cells are legal, so that the chain order of the
# scan stage pulls no flop, and the chains are stitched again by location afterwards.
set chain_flops [dict create]
foreach {clock chain} $scan_domains {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      break
    }
    $next disconnect
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] disconnect
  dict set chain_flops $chain $flops
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The fences and blockages go before repair, so that new buffers and the legaliser are
# free of them.
foreach blockage $spine_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR
# Every port that switches gets a buffer of its own at the pin.
buffer_ports
estimate_parasitics -placement
# Nets under case analysis, scan_en among them, are buffered as well.
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SCAN ORDER
# Each chain runs west to east through narrow strips that end at every spine cut, so that
# it crosses each cut once. Neighbours in a chain then often sit on different clock gates,
# and the shift hold repair after the tree covers those hops.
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

# A flop that straddles a cut gets a strip of its own between the two segments, so that
# the chain crosses the cut once whether a flop's place is read at its origin or centre.
proc strip_key {box} {
  global spine_cuts scan_strip_width
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start 0
  set segment 0
  foreach cut $spine_cuts {
    if {$x < $cut} {
      break
    }
    set start $cut
    incr segment
  }
  if {$segment > 0 && [$box xMin] < $start} {
    return [expr {$segment * 100000 - 1}]
  }
  expr {$segment * 100000 + ($x - $start) / [ord::microns_to_dbu $scan_strip_width]}
}

proc location_order {flops} {
  set strips [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend strips [strip_key $box] [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set chain_lines {}
foreach {clock chain} $scan_domains {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  set flops [location_order [dict get $chain_flops $chain]]
  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_pin connect $previous
  lappend chain_lines "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach inst $flops {
    lappend chain_lines "  [$inst getName]"
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops stitched again"
}

# Flops beside a cut stay where they are from here on. A later legalisation that moved
# one across the cut would add two crossings.
set margin [ord::microns_to_dbu $scan_cut_margin]
set held 0
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    set box [$inst getBBox]
    foreach cut $spine_cuts {
      if {[$box xMax] > $cut - $margin && [$box xMin] < $cut + $margin} {
        $inst setPlacementStatus FIRM
        incr held
        break
      }
    }
  }
}
puts "scan: $held flops held beside the spine cuts"

# The chain file keeps the scan stage's list of registers left out.
set handle [open $build_dir/scan_chains.txt]
set old_lines [split [string trimright [read $handle] \n] \n]
close $handle
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join [concat $chain_lines [lrange $old_lines [lsearch -glob $old_lines "kept *"] end]] \n]
close $handle

# REPORTS
estimate_parasitics -placement
set report $build_dir/place_report.txt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
  > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build_dir/place_hold.rpt

# Utilization is the top's own: its cells, taps aside, over the rows that are left
# beside the partitions and their halos.
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cell_count
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc worst_path {group} {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set summary [list \
  "wns_ss_ps [format %.1f [sta::worst_slack -max]]" \
  "tns_ss_ps [format %.1f [sta::total_negative_slack -max]]" \
  "whs_ss_ps [format %.1f [sta::worst_slack -min]]" \
  "worst_clk [worst_path clk]" \
  "worst_pclk [worst_path pclk]" \
  "worst_asynchronous [worst_path asynchronous]" \
  "worst_path_delay [worst_path {path delay}]" \
  "top_cells $cell_count" \
  "top_cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]" \
  "top_row_area_um2 [format %.1f [expr {$row_area / $dbu / $dbu}]]" \
  "top_utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]" \
  "case_analysis $functional_case" \
  "partition_timing $partition_lib"]

# The same figures with the constraints as written, scan_mode and scan_en left free.
foreach {port value} $functional_case {
  unset_case_analysis [get_ports $port]
}
lappend summary "wns_free_scan_ps [format %.1f [sta::worst_slack -max]]" \
  "tns_free_scan_ps [format %.1f [sta::total_negative_slack -max]]" \
  "worst_clk_free_scan [worst_path clk]"
set file [open $report w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

write_db $build_dir/place.odb
write_def $build_dir/place.def
