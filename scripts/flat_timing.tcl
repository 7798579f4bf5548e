set corner $::env(TIMING_CORNER)
set result_file $::env(TIMING_RESULT)
set report_file [file rootname $result_file].rpt
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(TIMING_THREADS)

proc result {key value} {
  global results
  lappend results "$key $value"
}
set results {}

# LIBRARIES OF THE CORNER
# One corner a session, because a second one loaded mixes its clock latencies into the
# first. Where the kit holds two releases of a library the older is read, as at the other
# corners. The SRAM views are typical only and serve every corner.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$found eq ""} {
      puts "flat_timing: no $group $vt library at corner $corner"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $lib_dir/$master.lib
}

# DESIGN
if {[info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
  read_db $::env(TIMING_DB)
} else {
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TIMING_TOP)
}

# PARASITICS
# Each entry is INSTANCE=FILE, with "top" for the level that is linked. Every level, the
# top and each block below it, must have its file. One that is missing is recorded and
# the run goes on, so that the report still shows the paths.
set levels [concat top [lmap cell [get_cells * -filter "is_hierarchical==1"] { get_full_name $cell }]]
set spef_files [dict create]
foreach entry $::env(TIMING_SPEF) {
  lassign [split $entry =] instance spef
  dict set spef_files $instance $spef
}
set unknown [lmap instance [dict keys $spef_files] {
  if {$instance in $levels} continue
  set instance
}]
set missing {}
foreach instance $levels {
  if {![dict exists $spef_files $instance] || ![file exists [dict get $spef_files $instance]]} {
    lappend missing $instance
  } elseif {$instance eq "top"} {
    read_spef [dict get $spef_files $instance]
  } else {
    read_spef -path $instance [dict get $spef_files $instance]
  }
}
if {[dict size $spef_files] == 0 && [info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  result parasitics estimated
} elseif {$unknown ne ""} {
  result parasitics "named for no instance: [join $unknown ,]"
} elseif {$missing ne ""} {
  result parasitics "missing for [llength $missing] of [llength $levels] levels: [join $missing ,]"
} else {
  result parasitics extracted
}

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the top's own registers, as at
# sign-off, where the blocks are macros. Registers inside a block, macros and clock gates
# are left out; the register whose arrival, midway between early and late, lies nearest
# the mean is the reference.
proc flat_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell is_macro]} continue
    set clock_out 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} { set clock_out 1 }
    }
    if {$clock_out} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {$arrivals eq ""} {
    puts "flat_timing: no register of the top on clock $clock"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] [lindex $entry 1]
  }]]
  lassign [lindex $ranked 0] gap pin at
  result reference_$clock "[get_full_name $pin] [format %.1f $at] mean [format %.1f $mean] over [llength $arrivals]"
  list -clock $clock -reference_pin $pin
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# SLACK
result setup_ps [format %.1f [worst_slack -max]]
result hold_ps [format %.1f [worst_slack -min]]
result setup_tns_ps [format %.1f [total_negative_slack -max]]
result hold_tns_ps [format %.1f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_file

# CLOCK SINKS
# Latest rising arrival at every register and macro clock pin, and at the clock pin of
# each hierarchical block, for the clock tree report.
if {[info exists ::env(TIMING_SINKS)] && $::env(TIMING_SINKS) ne ""} {
  set sinks [open $::env(TIMING_SINKS) w]

  # The SDC's driving cell on a clock port stands for the buffer outside, so insertion
  # counts from the first cell inputs on the port's net.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set arrivals {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $source]] {
        if {[get_property $pin direction] eq "input"} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {$arrivals ne ""} {
        puts $sinks "source [get_property $clock name] [get_full_name $source] [tcl::mathfunc::min {*}$arrivals]"
      }
    }
  }

  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
      continue
    }
    puts $sinks "sink [get_property [lindex $clocks 0] name] [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  foreach instance [lrange $levels 1 end] {
    set pin [get_pins $instance/clk]
    puts $sinks "block_pin $instance [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
  close $sinks
}

set handle [open $result_file w]
puts $handle [join $results \n]
close $handle
