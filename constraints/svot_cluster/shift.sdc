# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The flow reads this file again once the tree is built, and latencies are measured from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: scan_mode holds the clock gates open and passes the resets straight through.
# scan_en is left free, so that its rise and fall are both timed to the shift clocks.
set_case_analysis 1 [get_ports scan_mode]

# CROSSINGS
# The two shift clocks stay asynchronous. No chain crosses between them, and the
# functional crossings, which start at registers, keep the bound of one core period
# without a hold check. scan_en is the one port that reaches the registers of both
# clocks; its paths are timed below.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
# Hold is left out on these crossings for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port has 4.5 ns in shift, counted from the mean clock arrival of its own clock.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

proc port_budget {clock inputs outputs} {
  if {[llength $inputs] > 0} {
    set_input_delay {*}$clock -max 4500 [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$clock -max 4500 [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# rays
port_budget $on_clk {ray_valid ray_data[*]} {ray_ready}

# node load
port_budget $on_clk {nld_valid nld_addr[*] nld_data[*]} {nld_ready}

# intervals
port_budget $on_clk {ivl_ready} {ivl_valid ivl_data[*]}

# APB
port_budget $on_pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# resets; in shift the tester drives them on the shift clocks, and scan_mode passes them
# around reset_sync, so they are timed as inputs here
port_budget $on_clk {rst_n} {}
port_budget $on_pclk {presetn} {}

# scan; chain 9 is on pclk, and scan_mode is constant here but keeps its budget
port_budget $on_clk {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
  scan_in[5] scan_in[6] scan_in[7] scan_in[8]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
port_budget $on_pclk {scan_in[9]} {scan_out[9]}

# scan_en reaches the scan flops of both clocks, so it has the budget of each, and each
# budget is timed to the registers of either clock. Between the clocks the timer takes the
# edges as aligned, and hold is left out as on the crossings above.
set_input_delay {*}$on_pclk -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$on_pclk -min 0 -add_delay [get_ports scan_en]
