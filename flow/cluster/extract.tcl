# ROUTED PARASITICS
# The routed DEF is extracted in an OpenROAD session of its own, the way sign-off extracts
# it, and the SPEF is read into both corners. The router's own extraction does not match
# sign-off's on any of its options (see tools/README.rst).

# Cut resistances in ohms, as sign-off sets them: the platform's values, with V9 taken as V8.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {def spef {sdc ""}} {
  global tech_lef cell_lefs partition_lef rc_rules cut_resistance
  set script [file rootname $spef]_extract.tcl
  set log [file rootname $spef]_extract.log
  file delete $spef

  set handle [open $script w]
  puts $handle "if {\[catch {"
  foreach lef [concat [list $tech_lef] $cell_lefs [list $partition_lef]] {
    puts $handle [list read_lef $lef]
  }
  puts $handle [list read_def $def]
  dict for {layer ohms} $cut_resistance {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle [list extract_parasitics -ext_model_file $rc_rules]
  puts $handle [list write_spef $spef]
  puts $handle "} message\]} { puts \"extract: \$message\"; exit 1 }"
  close $handle

  if {[catch {exec $::env(CLUSTER_EXTRACTOR) -no_splash -threads $::env(CLUSTER_THREADS) -exit $script >& $log}]
      || ![file exists $spef]} {
    error "extract: no parasitics from $def, see $log"
  }
  read_routed_parasitics $spef $sdc
}

# Port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. The SDC is read again once the wires are in, because with the
# arrivals of an earlier step it picks another register than sign-off does. The SPEF is
# then read once more, as sign-off does, so that no net keeps a model reduced before the
# SDC set its loads.
proc read_routed_parasitics {spef {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(CLUSTER_SDC)
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
