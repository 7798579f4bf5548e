source flow/partition/settings.tcl

# Each corner is written in a session of its own: with several loaded, the fast view
# took the slow clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
set_thread_count $thread_count
foreach lib [corner_libs [dict get $corner_tags $corner]] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The view's SDC has no driving cells, which the model would otherwise count into every
# arc from the clock port.
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build_dir/final.spef

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract and the netlist are the same at every corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
