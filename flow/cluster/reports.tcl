proc box_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# PARTITION LATENCY
# The partition's own tree, from its clock pin to its earliest and latest register, as its
# Liberty view gives it (min_ and max_clock_tree_path), read at the slew the pin sees.
proc clock_tree_path {liberty kind slew} {
  set text [read [set handle [open $liberty]]]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  set pin_text [string range $text $start end]
  # \u007b and \u007d stand for the braces, which the proc body can't hold unbalanced.
  set pattern "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\u007b\\s*values\\(\"(\[^\"\]*)\"\\)"
  if {![regexp $pattern $pin_text -> template values]} {
    error "cts: no $kind of clk in $liberty"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern "lu_table_template\\($template\\) \\u007b\[^\\u007d\]*index_1\\(\"(\[^\"\]*)\"\\)"
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc arrival {pin {min_max max}} {
  get_property [get_pins $pin] arrival_${min_max}_rise
}

# Register clock pins behind a net, through the tree's buffers and the clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# STAGE FIGURES
# Setup at the slow corner, hold at both, and the top's own cells: partitions, taps,
# end caps and fill left out.
proc stage_summary {file extra} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set lines [list \
    [format "wns_ss_ps %.1f" [worst_slack -max -corner slow]] \
    [format "tns_ss_ps %.1f" [total_negative_slack -max -corner slow]] \
    [format "hold_ss_ps %.1f" [worst_slack -min -corner slow]] \
    [format "hold_ff_ps %.1f" [worst_slack -min -corner fast]] \
    [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]] \
    [format "hold_tns_ss_ps %.1f" [total_negative_slack -min -corner slow]] \
    "top_cells $cells" \
    [format "top_cell_area_um2 %.1f" $area]]

  set handle [open $file w]
  puts $handle [join [concat $lines $extra] \n]
  close $handle
  puts [join [concat $lines $extra] \n]
}
