source [file dirname [info script]]/settings.tcl

read_views
read_verilog $::env(CLUSTER_NETLIST)
link_design svot_cluster
read_sdc $::env(CLUSTER_SDC)

# DIE
set partitions [partition_instances]
if {[llength $partitions] != 8} {
  error "floorplan: [llength $partitions] partitions found, 8 expected"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

set die_width [expr {$west_margin + 4 * $partition_width + 3 * $channel_width + $east_margin}]
set die_height [expr {2 * $edge_margin + 2 * $partition_height + $spine_width}]
set die_width [expr {ceil($die_width / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# u_partition_0..3 form the north row and 4..7 the south row, west to east. The south
# row is mirrored about x, so that every partition's pin edge faces the spine.
set south_y $edge_margin
set north_y [expr {$edge_margin + $partition_height + $spine_width}]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$west_margin + $column * ($partition_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo is cut out of the rows, so no top cell touches a partition edge.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# POWER
source [file dirname [info script]]/pdn.tcl

# PINS
# The ports stay near the spine, which every stream enters or leaves. They are placed
# after the grid, so that no M6 pin lands on a strap of the margins.
set span_low [format %.3f [expr {$die_height / 2 - $port_span / 2}]]
set span_high [format %.3f [expr {$die_height / 2 + $port_span / 2}]]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$span_low-$span_high
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$span_low-$span_high
place_pin -pin_name $clock_port -layer $pin_layer_clock \
  -location [list 0 $clock_pin_offset] -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 \
  -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
