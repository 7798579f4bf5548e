# CLOCKS
# The 1 GHz grade. Every figure below that follows from the core period is derived from it here.
set period 1000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The flow reads this file again once the tree is built, and latencies are measured from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_mode and scan_en are 0 in functional use. Held so, scan_mode cuts the reset bypass
# of reset_sync, which would else join the scan_mode pin to ray_ready, nld_ready and
# ivl_valid. scan_en is timed in shift, where the tester moves it at the shift clock; the
# shift paths get their hold repair in a session of that mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CROSSINGS
# clk and pclk are asynchronous. Every path between them ends at a sync_cell or at a
# register that a handshake holds still while it is read, so it keeps a bound of one
# core period and needs no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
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
# Budgets count from the mean clock arrival at the port registers, because the
# neighbours on the spine share the cluster's insertion delay. The neighbours' own delays
# do not shrink with the grade, so the rays, node load, interval and APB budgets are the
# 900 MHz grade's absolute figures.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

proc port_budget {clock max inputs outputs} {
  if {[llength $inputs] > 0} {
    set_input_delay {*}$clock -max $max [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$clock -max $max [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# rays, from the generator on the west edge
port_budget $on_clk 390 {ray_valid ray_data[*]} {ray_ready}

# node load
port_budget $on_clk 500 {nld_valid nld_addr[*] nld_data[*]} {nld_ready}

# intervals, to the sampler across the east channel
port_budget $on_clk 555 {ivl_ready} {ivl_valid ivl_data[*]}

# APB
port_budget $on_pclk 4500 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# scan, at 45% of the core period as the top's other ports; chain 9 is on pclk, and
# scan_mode keeps its budget though it is constant here
port_budget $on_clk [expr {0.45 * $period}] {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
  scan_in[5] scan_in[6] scan_in[7] scan_in[8]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
port_budget $on_pclk 4500 {scan_in[9]} {scan_out[9]}

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous at the pins, so they have no port delay. They reach
# the capture flops of reset_sync and, through the scan_mode bypass, the resets behind
# it, and keep a bound of one core period from the pin instead.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is left out for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]
