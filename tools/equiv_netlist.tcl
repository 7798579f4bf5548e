# Outputs that only the layout drives (the scan outputs, tied low in the RTL) have no
# counterpart in the reference, so the copy for the check leaves them out with their
# drivers. Taps have no function.
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
set removed [split $::env(EQUIV_REMOVED)]
foreach bterm [$block getBTerms] {
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {$bus ni $removed} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $taps] $::env(EQUIV_NETLIST)
