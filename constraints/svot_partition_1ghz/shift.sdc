# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow reads this file again once the tree is built, and latencies are measured from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: every scan flop takes SI, and scan_mode holds the clock gates open and passes
# the reset straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The shift clock runs at 10 ns, and the top gives its scan ports 4.5 ns. The partition
# takes the same 45% share at its own pins, as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_max 4500
set budget_min 0

proc port_budget {inputs outputs} {
  global outside budget_max budget_min
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $budget_max [get_ports $inputs]
    set_input_delay {*}$outside -min $budget_min [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $budget_max [get_ports $outputs]
    set_output_delay {*}$outside -min $budget_min [get_ports $outputs]
  }
}

# reset
port_budget {rst_n} {reset_done}

# down-bus
port_budget {down_valid down_node down_data[*]} {ray_credit}

# intervals
port_budget {ivl_credit} {ivl_valid ivl_data[*]}

# events
port_budget {} {count_steps[*] count_restarts[*] count_rays_done[*]}

# scan; scan_en and scan_mode are constant here but keep their budget
port_budget {scan_en scan_mode scan_in[*]} {scan_out[*]}
