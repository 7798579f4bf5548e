# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offsets place a strap's centre line and count from the core's lower left corner, while
# bumps and spine are fixed in die coordinates, so each offset is worked out from the core box.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
proc strap_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -offset [strap_offset 1.08 $core_x $m5_pitch]

# Only one VDD and one VSS strap on M6 cross the spine, placed evenly about its centre
# line, to leave its horizontal tracks to the down-bus and the merge.
set spine_centre [expr {$edge_margin + $partition_height + $spine_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -offset [strap_offset [expr {$spine_centre - $m6_pitch / 4}] $core_y $m6_pitch]

add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [strap_offset [expr {$west_margin / 2}] $core_x $m7_pitch]

# Mesh straps come in pairs around every bump centre, VDD below or west of it and VSS
# above or east, so that each pad of the checkerboard lands on straps of its own net.
set mesh_first [expr {$bump_offset - $mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [strap_offset $mesh_first $core_y $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -offset [strap_offset $mesh_first $core_x $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

# PARTITIONS
# Their supply pins are the M6 straps of their own grid, joined from the top's M7.
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_pitch_m6_m7

pdngen
