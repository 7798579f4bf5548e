set ::clock_tree_built 1
source flow/cluster/settings.tcl
source flow/cluster/extract.tcl
read_views {slow fast}
read_db $::env(ECO2_LAYOUT).odb
read_sdc $::env(ECO2_MODE_SDC)
read_routed_parasitics $::env(ECO2_LAYOUT).spef $::env(ECO2_MODE_SDC)

# PINS
# Every load of a net that the change taps or creates, so that the existing paths on the
# rerouted taps are timed with the new ones. On the release before the change only the
# tapped nets exist.
set block [ord::get_db_block]
set nets {}
set handle [open $::env(ECO2_CONNECTIONS)]
foreach line [split [read $handle] \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    tap {
      lappend nets [lindex $words 1]
    }
    pin {
      lappend nets [lindex $words 3]
    }
  }
}
close $handle

set pins {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name"
    }
  }
}

# WORST PATH THROUGH EACH PIN
# Setup at SS and hold at FF; a pin that no constrained path crosses in this mode is
# listed as untimed.
set report $::env(ECO2_REPORT)
file mkdir [file dirname $report]
set handle [open $report w]
set timed {}
foreach entry [lsort -unique $pins] {
  lassign $entry name net
  set pin [get_pins $name]
  foreach {check delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $handle "pin $name net $net $check untimed"
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[get_property $end slack] * 1.0}]
    puts $handle [format "pin %s net %s %s %.1f endpoint %s" $name $net $check $slack \
      [get_full_name [get_property $end endpoint]]]
    lappend timed $pin
  }
}
close $handle

# The worst paths in full
if {[llength $timed] > 0} {
  report_checks -path_delay max -through [lsort -unique $timed] -corner slow -digits 1 \
    -fields {slew cap fanout} >> $report
  report_checks -path_delay min -through [lsort -unique $timed] -corner fast -digits 1 \
    -fields {slew cap fanout} >> $report
}
