source flow/partition/settings.tcl

# Writes one mode's constraints as the timer holds them after reading the routed
# partition, so that the hand-off SDC needs none of the helpers that the mode's own file
# sources. One session for each mode.
set mode_sdc $::env(HANDOFF_SDC)
set out_sdc $::env(HANDOFF_OUT)
set_thread_count $thread_count
foreach lib [corner_libs [dict get $corner_tags slow]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
file mkdir [file dirname $out_sdc]
write_sdc -digits 4 $out_sdc
puts "handoff: [file tail $mode_sdc] written as $out_sdc"
