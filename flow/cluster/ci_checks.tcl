source [file dirname [info script]]/settings.tcl

read_views
read_db $build_dir/place.odb
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Unconstrained endpoints, unclocked registers, loops and lost generated clocks fail.
# Ports without a delay are listed only, as rst_n and presetn are bounded by
# set_max_delay alone.
set report $build_dir/check_setup.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (is|are) \d+ } $line]} {
    lappend faults "check_setup: $line"
  }
}
close $file
check_setup -verbose -no_input_delay -no_output_delay > $build_dir/check_setup_ports.rpt

# MACROS
if {[catch {check_placement -verbose -report_file_name $build_dir/check_placement.rpt} message]} {
  lappend faults "check_placement: $message"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set partitions [partition_instances]
if {[llength $partitions] != 8} {
  lappend faults "[llength $partitions] partitions, 8 expected"
}
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach other $partitions {
    if {[$other getName] <= $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach {net_name use} {VDD POWER VSS GROUND} {
  if {[catch {check_power_grid -net $net_name -error_file $build_dir/power_grid_$net_name.rpt} message]} {
    lappend faults "check_power_grid $net_name: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$use eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are not on their supply net"
}

# VERDICT
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  error "cluster checks: [llength $faults] faults"
}
puts "cluster checks: PASS"
