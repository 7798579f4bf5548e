source flow/partition/settings.tcl
read_stage placed {slow fast}

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK BUFFERS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart
# from the registers. Each SRAM gets a clock buffer of its own beside its clock pins
# instead, and the tree takes that buffer as a gate: its branch, buffer delay and 25 fF
# a pin included, is balanced against the registers.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach sram [lsort -unique [lmap iterm $sram_clock_pins { $iterm getInst }]] {
  set pins [lmap iterm $sram_clock_pins { expr {[$iterm getInst] eq $sram ? $iterm : [continue]} }]
  regsub -all {[^A-Za-z0-9]+} [$sram getName] _ name
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  lassign [centre [[lindex $pins 0] getBBox]] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "cts: [llength $sram_clock_pins] SRAM clock pins behind their own buffers"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > $report_dir/cts_latency_before_repair.rpt
report_clock_skew -corner slow -digits 1 >> $report_dir/cts_latency_before_repair.rpt

# CLOCK NETS
repair_clock_nets
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_hold
set hold_cells [expr {[llength [$block getInsts]] - $before}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_latency -corner slow -digits 1 > $report_dir/cts_latency.rpt
report_clock_latency -corner fast -digits 1 >> $report_dir/cts_latency.rpt
report_clock_skew -corner slow -digits 1 >> $report_dir/cts_latency.rpt
report_clock_skew -corner fast -hold -digits 1 >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.rpt
set summary [open $report_dir/cts_summary.rpt w]
puts $summary "hold_cells $hold_cells"
close $summary
report_worst_slack -max -digits 1 >> $report_dir/cts_summary.rpt
report_tns -digits 1 >> $report_dir/cts_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt

write_db $build_dir/cts.odb
