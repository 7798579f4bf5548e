source flow/partition/settings.tcl

set_thread_count $thread_count
read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# CELL AREA
# Registers are counted as the scan flops that replace them, and the hold buffers of the
# clock tree stage are counted in advance.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set name [string map [list $plain $scan] $name]
      set master [$db findMaster $name]
    }
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set hold_area [expr {$hold_reserve_cells * [area_um2 [$db findMaster $hold_buffer]]}]
set cell_area [expr {$cell_area + $hold_area}]

# DIE
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_target)}] $grid_x]
set core_height [snap_up [expr {$core_target / $core_width}] $grid_y]

# The macro plan sets a floor: south strip, two banks, the north channel and the
# ray-state row stacked up, each on the macro grid. A smaller design gets a square of
# that size.
set bank_height [snap_up [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}] $grid_y]
set state_height [snap_up [expr {[[$db findMaster fakeregfile_32x46] getHeight] / double($dbu)}] $grid_y]
set plan_height [expr {$south_channel + 2 * $bank_height + 2 * $macro_halo + $north_channel + $state_height}]
if {$core_height < $plan_height} {
  puts [format "floorplan: the macro plan needs %.2f um, more than %.2f um from the cell area" $plan_height $core_height]
  set core_height [snap_up $plan_height $grid_y]
  set core_width [snap_up $core_height $grid_x]
}
# A speed grade that takes the place of another keeps that grade's core.
if {[info exists grade_core_size]} {
  puts [format "floorplan: core %.3f x %.3f um from the cell area, kept at %.3f x %.3f um for the grade" \
    $core_width $core_height {*}$grade_core_size]
  lassign $grade_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * [snap_up $core_margin $grid_x]}]
set die_height [expr {$core_height + 2 * [snap_up $core_margin $grid_y]}]
set core_x [snap_up $core_margin $grid_x]
set core_y [snap_up $core_margin $grid_y]
puts [format "floorplan: cells %.1f um2 (hold reserve %.1f), macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $hold_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# A macro goes to the nearest grid point that keeps it inside the core.
proc place_at {inst x y orientation} {
  global grid_x grid_y core_x core_y core_width core_height
  lassign [master_size $inst] width height
  set x [snap $x $grid_x]
  set y [snap $y $grid_y]
  if {$x + $width > $core_x + $core_width} { set x [expr {$x - $grid_x}] }
  if {$y + $height > $core_y + $core_height} { set y [expr {$y - $grid_y}] }
  if {$x < $core_x || $y < $core_y} {
    error "floorplan: [$inst getName] does not fit the core"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set banks [macros_of fakeram_256x64]
set ray_state [macros_of fakeregfile_32x46]
set stacks [macros_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $ray_state] != 5 || [llength $stacks] != 3} {
  error "floorplan: expected 4 node banks, 5 ray-state and 3 stack macros"
}
set core_center_x [expr {$core_x + $core_width / 2}]
set core_top [expr {$core_y + $core_height}]
set gap [expr {2 * $macro_halo}]

# Ray-state row along the north edge, centred on the scheduler. Neighbours alternate
# MY and R0 so that pins face each other in pairs.
lassign [master_size [lindex $ray_state 0]] state_width state_height
set row_width [expr {5 * $state_width + 4 * $gap}]
set x [snap_down [expr {$core_center_x - $row_width / 2}] $grid_x]
set state_y [snap_down [expr {$core_top - $state_height}] $grid_y]
foreach inst $ray_state orientation {MY R0 MY R0 MY} {
  place_at $inst $x $state_y $orientation
  set x [snap_up [expr {$x + $state_width + $gap}] $grid_x]
}

# Node banks in two columns either side of the central channel, pins turned inward:
# the west column is mirrored so that its pins face east.
lassign [master_size [lindex $banks 0]] bank_width bank_height
set upper_y [snap_down [expr {$state_y - $north_channel - $bank_height}] $grid_y]
set lower_y [snap_down [expr {$upper_y - $gap - $bank_height}] $grid_y]
set bank_rows [list $upper_y $lower_y]
set bank_top [expr {$upper_y + $bank_height}]
set west_x [snap_down [expr {$core_center_x - $bank_channel / 2 - $bank_width}] $grid_x]
set east_x [snap_up [expr {$core_center_x + $bank_channel / 2}] $grid_x]
foreach inst $banks {x orientation y} [list \
  $west_x MY [lindex $bank_rows 0] $east_x R0 [lindex $bank_rows 0] \
  $west_x MY [lindex $bank_rows 1] $east_x R0 [lindex $bank_rows 1]] {
  place_at $inst $x $y $orientation
}

# Stack macros flush with the west and east core edges, pins facing the logic; two on
# the west flank and one on the east, level with the banks.
lassign [master_size [lindex $stacks 0]] stack_width stack_height
set bank_middle [expr {($bank_top + [lindex $bank_rows 1]) / 2}]
set upper_y [snap_up [expr {$bank_middle + $gap / 2}] $grid_y]
set lower_y [snap_down [expr {$upper_y - $gap - $stack_height}] $grid_y]
place_at [lindex $stacks 0] $core_x $upper_y MY
place_at [lindex $stacks 1] $core_x $lower_y MY
place_at [lindex $stacks 2] [snap_down [expr {$core_x + $core_width - $stack_width}] $grid_x] \
  [snap [expr {$bank_middle - $stack_height / 2}] $grid_y] R0

foreach inst [concat $banks $ray_state $stacks] {
  $inst setPlacementStatus FIRM
}

# PINS
# Pins sit on M5 tracks along the south edge, grouped by interface from west to east:
# down-bus, reset, clock at the centre, events, intervals, scan.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name] {
    lappend bits [get_name $port]
  }
  lsort -dictionary $bits
}

proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc place_pin_row {pins x_start direction} {
  global pin_layer pin_pitch pin_size
  set x $x_start
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list [on_track $x] [expr {[lindex $pin_size 1] / 2}]] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $direction * $pin_pitch}]
  }
  return $x
}

set die_center_x [expr {$die_width / 2}]
place_pin_row {clk} $die_center_x 1

set west_groups [list {rst_n reset_done} [concat {ray_credit down_valid down_node} [bus_bits down_data*]]]
set west_x [expr {$die_center_x - $pin_group_gap}]
foreach pins $west_groups {
  set west_x [expr {[place_pin_row $pins $west_x -1] - $pin_group_gap}]
}

set east_groups [list \
  [concat [bus_bits count_steps*] [bus_bits count_restarts*] [bus_bits count_rays_done*]] \
  [concat {ivl_credit ivl_valid} [bus_bits ivl_data*]] \
  [concat {scan_en scan_mode} [bus_bits scan_in*] [bus_bits scan_out*]]]
set east_x [expr {$die_center_x + $pin_group_gap}]
foreach pins $east_groups {
  set east_x [expr {[place_pin_row $pins $east_x 1] + $pin_group_gap}]
}
if {$west_x < 0 || $east_x > $die_width} {
  error "floorplan: the south edge is too short for the pins"
}

# TAPS
# Rows within a halo of a macro are cut, which keeps cells off the SRAMs' edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# MACRO CHECK
# Every macro must lie in the core, on the grid, and clear of the others by two halos.
set macros [concat $banks $ray_state $stacks]
set grid_x_dbu [expr {round($grid_x * $dbu)}]
set grid_y_dbu [expr {round($grid_y * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid_x_dbu != 0 || [$box yMin] % $grid_y_dbu != 0} {
    error "floorplan: [$inst getName] is off the macro grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + 2 * $halo_dbu - 1 && [$b xMin] < [$a xMax] + 2 * $halo_dbu - 1 &&
        [$a yMin] < [$b yMax] + 2 * $halo_dbu - 1 && [$b yMin] < [$a yMax] + 2 * $halo_dbu - 1} {
      error "floorplan: [$first getName] and [$second getName] overlap or share a halo"
    }
  }
}

write_db $build_dir/floorplan.odb
