source [file dirname [info script]]/../flow/cluster/settings.tcl
source [file dirname [info script]]/../flow/cluster/extract.tcl

# The routed top as the route and ECO stages time it: both corners in one session, the
# SDC read once the extracted wires are in.
set mode $::env(CORRELATION_MODE)
read_views {slow fast}
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_routed_parasitics $::env(CORRELATION_SPEF) $::env(CORRELATION_SDC)

set handle [open $::env(CORRELATION_OUT) w]
proc emit {args} {
  global handle
  puts $handle [join $args \t]
}

# ENDPOINT SLACKS
# Every endpoint's worst path, setup at the slow corner and hold at the fast one.
foreach {side corner} {max slow min fast} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -format summary -digits 3
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)} $line -> start end slack]} {
      emit slack $mode $side $end $start $slack
    }
  }
}

# CLOCK ARRIVALS
# Early and late rising arrival at the column taps and the partition clock pins.
set pins [lmap inst [partition_instances] { string cat [$inst getName] /clk }]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(trunk|branch|column)_} [$inst getName]]} {
    lappend pins [$inst getName]/Y
  }
}
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "timing_correlation: no rising arrival of clk at $pin"
  }
  return [list $early $late]
}
foreach pin [lsort -dictionary $pins] {
  foreach corner {slow fast} {
    emit arrival $mode $pin $corner {*}[rising_arrival $pin $corner]
  }
}

# PORT BUDGET REFERENCES
# The register that each port budget counts from, as the SDC picked it in this session.
set sdc_copy [file rootname $::env(CORRELATION_OUT)].sdc
write_sdc $sdc_copy
set text [read [set sdc_handle [open $sdc_copy]]]
close $sdc_handle
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late
    emit reference $mode $clock $pin $corner $early $late
  }
}
close $handle
