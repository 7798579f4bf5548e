# ARGUMENTS
set options [dict create -top "" -sdc "" -netlist "" -blackbox {} -threads 8 -stat "" \
  -vt {LVT RVT SLVT} -effort high -free_adders 0 -include {} -stages ""]
set split [lsearch -exact $argv --]
if {$split < 0} {
  error "synth.tcl: RTL files follow --"
}
foreach {key value} [lrange $argv 0 [expr {$split - 1}]] {
  if {![dict exists $options $key]} {
    error "synth.tcl: unknown option $key"
  }
  dict set options $key $value
}
set rtl_files [lrange $argv [expr {$split + 1}] end]
foreach key {-top -sdc -netlist} {
  if {[dict get $options $key] eq ""} {
    error "synth.tcl: $key is missing"
  }
}
set top [dict get $options -top]

# LIBRARIES
# Slow corner only; the first file sets ps and fF, the macros' views in ns and pF come last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt_tags {LVT L RVT R SLVT SL}
set cell_libs {}
foreach vt [dict get $options -vt] {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

set platform_lef $::env(PLATFORM_DIR)/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options -vt] {
  read_lef $platform_lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

set_thread_count [dict get $options -threads]

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so every register must map to DFFHQN, which
# the layout swaps for SDFH. Scan flops and clock gates come only from the layout and
# the RTL, and the weak x1p/xp cells stay barred as in the platform.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
if {![dict get $options -free_adders]} {
  # The kit's full adder is barred: the partition placed a little faster, with fewer
  # SLVT cells, on gatesyn's own carry networks.
  lappend barred FAx1*
}
set_dont_use -quiet $barred

# REGISTERS
# Registers keep their names and polarity, so that equivalence and scan pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options [list -top $top]
foreach module [dict get $options -blackbox] {
  lappend rtl_options -blackbox $module
}
foreach folder [dict get $options -include] {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design $top

# Clock gates whose enable is constant in the RTL would be swept without this. Every
# gate sits in the clock_gate wrapper as u_icg.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# SYNTHESIS
set synth_options [list -effort [dict get $options -effort]]
if {[dict get $options -stages] ne ""} {
  # Inner stages guide the equivalence checker and leave the netlist as it is.
  lappend synth_options -stages [dict get $options -stages]
}
synthesize {*}$synth_options
report_results
if {[dict get $options -stat] ne ""} {
  report_cell_usage > [dict get $options -stat]
}
write_netlist [dict get $options -netlist]
