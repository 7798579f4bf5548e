source [file dirname [info script]]/settings.tcl

# The cluster's own views for chip integration: a Liberty model for each corner, each in
# a session of its own (with several corners loaded, a fast view takes the slow
# clock-to-output), and the abstract and netlist once. The partitions are timed by their
# own routed views, and the model's SDC has no driving cells, which the model would
# otherwise count into every arc from the clock ports.
set corner $::env(VIEW_CORNER)
set view_dir $::env(CLUSTER_VIEW_DIR)
set design svot_cluster
read_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
