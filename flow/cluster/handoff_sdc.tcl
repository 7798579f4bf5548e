source [file dirname [info script]]/settings.tcl

# Writes one mode's constraints as the timer holds them after reading the routed top,
# so that the hand-off SDC needs none of the helpers that the mode's own file sources.
# One session for each mode.
read_views slow
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff: [file tail $::env(HANDOFF_SDC)] written as $::env(HANDOFF_OUT)"
