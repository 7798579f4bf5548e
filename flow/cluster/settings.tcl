# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set cell_gds [lmap tag {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]

set corner_tags {slow SS typical TT fast FF}
proc corner_libs {corner} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    # FF has a second, later RVT SIMPLE library; the platform's own flow reads the first.
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs slow]
set rc_rules $platform_dir/rcx_patterns.rules

# The SRAMs sit inside the partitions; their views are read only for the partition's model.
set sram_lefs {}
set sram_libs {}
foreach master {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64} {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# PARTITION VIEWS
# Until the partition hands over its routed views, the top reads the abstract and the
# timing models made from its latest database. The make include names the views in use.
set build_dir $::env(CLUSTER_BUILD)
set partition_master svot_partition
set partition_lef $build_dir/svot_partition.lef
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  set partition_lef $::env(PARTITION_LEF)
}
proc partition_model {corner} {
  global build_dir
  set name PARTITION_LIB_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $build_dir/svot_partition_$corner.lib
}
set partition_lib [partition_model slow]

# Stages from the clock tree on time setup at the slow corner and hold at both.
proc read_views {{corners slow}} {
  global tech_lef cell_lefs partition_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $partition_lef
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
    read_liberty [partition_model $corners]
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [partition_model $corner]
  }
}

proc partition_instances {} {
  global partition_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

set_thread_count $::env(CLUSTER_THREADS)

# PARTITION STAND-IN
# Used only until the partition has a floorplan of its own.
set stand_in_side 120.0
set stand_in_pin_layer M5
set stand_in_strap_width 0.288
set stand_in_strap_pitch 4.32

# FLOORPLAN
# The die is the west margin, four partitions, three channels and the east margin across,
# and two edge margins, two partitions and the spine up. Width less twice the height is
# then 18.9 um whatever the partition's side, so the aspect is 2 + 18.9 um / height
# (2.07 with 125 um partitions). Spine and channels are 44 rows and 220 sites, which
# snapping to tracks keeps under 12 um.
set spine_width 11.88
set channel_width 11.88
set west_margin 16.2
set east_margin 8.1
set edge_margin 4.32             ;# north and south, kept free of rows
set partition_halo 1.08

set clock_port clk
set clock_pin_offset 2.16        ;# above the die's south edge
set west_ports {ray_* nld_* apb_* pclk presetn rst_n scan_in* scan_en scan_mode}
set east_ports {ivl_* scan_out*}
set pin_layers_horizontal {M4 M6}
set port_span 120.0              ;# west and east ports, centred on the spine
set pin_layer_clock M6

set signal_layers M2-M7
set clock_layers M4-M7

# POWER
# Every M5 strap drops a via stack from the M2 rails through M4, which breaks M4 tracks
# in the spine, so M5 runs at the partition's pitch and not the kit's 2.16 um.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 4.32
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6               ;# M8 and M9
set mesh_pitch 6.25
set bump_pitch 50.0
set bump_offset 25.0             ;# first bump centre from the die origin, both axes
set via_pitch_m6_m7 0.078
set via_pitch_m8_m9 0.114

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The top keeps out what the partition keeps out: every register of reset_sync and the
# first stage of each sync_cell. Shifting through them would toggle the resets or sample
# a crossing.
set scan_exclude {*.capture_n* *.meta_n* *.sync_n* *.hold_count* *.held_n* *.held_d1_n* *.meta\[* *.meta$*}
set scan_domains {clk 8 pclk 9}  ;# root clock and its chain
set scan_strip_width 2.7         ;# um, of each strip that a chain snakes through
set scan_root_bin 54.0           ;# um, of each run of the flops on a clock port
set scan_cut_margin 1.08         ;# um, about a spine cut where chain flops are held
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
# Repair uses neither scan flops nor clock gates, and the weak x1p/xp cells stay barred
# as in the platform.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set place_density 0.45
set place_seed 1

# SPINE
# A hop's fence starts this far east of its column's clock tap and reaches this far up and
# down the channel. Global placement fills the hop's stretch of spine only to the share
# given, so that the clock tree and the repairs find room beside it.
set hop_tap_gap 2.16             ;# um
set hop_channel_reach 50.0       ;# um
set hop_spine_density 85         ;# percent
set fence_fanout_limit 100       ;# nets with more pins give no unit to the cells on them

# Placement is timed in functional mode, where scan_mode and scan_en are 0. Their paths
# (shift muxes, clock-gate and reset bypasses) run only in test, at 10 ns, and would else
# pull the reset bypass muxes to the west pins and scan_en to the far partitions.
set functional_case {scan_mode 0 scan_en 0}

# CLOCK TREE
# The trunk runs from the clk pin north up the west margin to the spine, then east to the
# split between columns 1 and 2; from there an H-tree reaches one tap per column, in the
# spine at the column's partition clock pins.
set trunk_leg_x 2.16             ;# vertical leg of the trunk, from the die's west edge
set trunk_spacing 70.0           ;# longest wire between two trunk buffers, um
set trunk_buffer BUFx16f_ASAP7_75t_SL
set local_root_buffer BUFx12f_ASAP7_75t_SL
set padding_buffer BUFx4_ASAP7_75t_SL
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_skew_target 40         ;# ps, bound on each local tree
# The designed part of the tree: the clk port's net and every net that a trunk, branch or
# column buffer drives. These are routed in a step of their own and then kept.
set designed_clock_pattern {^clock_(trunk|branch|column)_\S+_out$}
# A global route leaves the designed nets' wires as they are. The router counts such wires
# neither as its own demand nor, by the full track, as blocked capacity, and the spine at
# the partitions' scan pins of columns 1 and 2 was left a track short on 42 gcell edges.
# The wires are therefore taken off their nets while the global router runs, so that it
# routes those nets like any other, and put back before the detailed route, which keeps
# them.
proc global_route_around_designed {args} {
  set block [ord::get_db_block]
  set held {}
  foreach name [designed_clock_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "global_route_around_designed: $name has no wire"
    }
    $wire detach
    lappend held $net $wire
  }
  global_route {*}$args
  foreach {net wire} $held {
    $wire attach $net
  }
}

proc designed_clock_nets {} {
  global designed_clock_pattern clock_port
  set names [list [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp $designed_clock_pattern [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
# Repair margins from the router's timing beside sign-off's on the same layout (plan,
# Timing closure): the router reads hold at most 2.6 ps better and setup at most 1.0 ps
# better than sign-off, and the release keeps +3.9 ps of hold at sign-off. Hold is
# repaired only at ends that miss the margin, first on global routes and then in the ECO.
set hold_margin 7                ;# ps, ECO on extracted routes
set route_hold_margin 3          ;# ps, on global routes, which read hold pessimistically
set setup_margin 2               ;# ps
set hold_buffer_percent 20
# Hold repair may use the kit's delay cells, which the bar on weak xp cells takes out
# everywhere else. An input port's hold often needs 40 ps or more, one delay cell in place
# of three or four buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# PORT HOLD
# The inputs listed here get their hold cells in front of the register pins that miss
# hold, and not on the port's own net, where one padding for a few short paths would
# delay every path of the port (nld_valid into u_node_load.ready_q, for one). The cells
# go in by their delay at FF, in ps, and the nets from each port to its first fan-out are
# held while the general hold repair runs after it.
set port_hold_inputs {}
set port_hold_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 21 HB3xp67_ASAP7_75t_R 31 HB4xp67_ASAP7_75t_R 37}

proc port_hold_ends {port margin} {
  find_timing_paths -path_delay min -from $port -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin
}

proc repair_port_hold {margin estimate} {
  global port_hold_inputs port_hold_cells
  set added 0
  foreach port [get_ports $port_hold_inputs] {
    for {set round 0} {$round < 4} {incr round} {
      set ends [port_hold_ends $port $margin]
      if {[llength $ends] == 0} {
        break
      }
      foreach end $ends {
        set missing [expr {$margin - [get_property $end slack]}]
        foreach {cell delay} $port_hold_cells {
          if {$delay >= $missing} {
            break
          }
        }
        insert_buffer -buffer_cell $cell -load_pins [get_property $end endpoint] -buffer_name hold_port \
          -net_name hold_port
        incr added
      }
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
    }
    set left [llength [port_hold_ends $port $margin]]
    if {$left > 0} {
      puts "repair_port_hold: [get_full_name $port] still has $left ends under $margin ps"
    }
  }
  return $added
}

proc port_hold_nets {} {
  global port_hold_inputs
  set nets {}
  foreach port [get_ports $port_hold_inputs] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 1} {
      set cell [get_cells -of_objects $loads]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $nets
}

# SCAN ENABLE
set scan_spacing 135.0           ;# longest wire between two scan_en trunk buffers, um
set scan_trunk_offset 1.08       ;# rows of the scan_en trunk above the clock trunk, um

# ROUTING
# The spine holds nearly all of the top's wires, and a global route there is judged by its
# overflow against these adjusted capacities.
set routing_adjustment 0.0
set top_routing_layer M7
# Detailed routing starts only from a global route with no overflow and a setup slack at
# the slow corner, scan_en held low, no worse than this, in ps.
set route_slack_floor -20
# Fill of every threshold voltage, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach tag {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}
# Cuts across the spine where the tracks are counted: the channels between columns, where
# the plan's worst cut lies, and the middle of each column. The budget counts M4 and M6;
# M2 is counted to show what the router put there.
set spine_cut_layers {M2 M4 M6}

# SPEED GRADE
# A grade other than the 900 MHz one changes settings in a file of its own, read last.
if {[info exists ::env(CLUSTER_GRADE)] && $::env(CLUSTER_GRADE) ne ""} {
  source $::env(CLUSTER_GRADE)
}

# TOOL OPTIONS
# Options and settings that only the installed router takes stand in the hook file that
# the make include names, so that the stage scripts keep to OpenROAD's own commands. An
# entry stage:NAME is a script that stage NAME runs once its design is read.
set tool_option_table [dict create]
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc tool_options {command} {
  global tool_option_table
  if {[dict exists $tool_option_table $command]} {
    return [dict get $tool_option_table $command]
  }
  return {}
}

proc stage_hook {stage} {
  global tool_option_table
  if {[dict exists $tool_option_table stage:$stage]} {
    uplevel #0 [dict get $tool_option_table stage:$stage]
  }
}
