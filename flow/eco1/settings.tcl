# START
set release_db $::env(CLUSTER_BUILD)/final.odb
set release_chains $::env(CLUSTER_BUILD)/scan_chains_cts.txt
set eco1_build $::env(ECO1_BUILD)
set anchor_file eco/anchors.txt

# BLOCKS
# Each block's registers keep the patched synthesis's names under the prefix.
set eco_blocks {west u_registers. east u_merge.u_output.}
set anchor_fanout_limit 8        ;# nets with more pins give no start place to their cells
# Regions of the blocks' cells that no anchor places, in um: the register block's change in
# the west margin north of the register block, and the east register beside the interval
# port. The west port's register starts beside ray_ready's register.
set eco_regions {
  west {0.5 178.0 15.5 250.0}
  east {534.5 118.0 541.5 126.0}
}
set eco_cell_places {
  u_registers.u_stalls.starved$* {10.4 116.1}
}
# Block ports joined directly.
set eco_links {}

# CLOCKS
# Block, port, clock, the leaves to copy (or pin:CELL/PIN, a leaf to join), and the pin
# whose net clocks the block's clock gate. The port registers join the leaf of the port
# registers beside them (pattern, pin whose net they join).
set eco_clocks {
  west clk clk clknet_leaf_*_clock_local_0_out u_registers.u_snapshot.u_gate.u_icg/CLK
  west pclk pclk clknet_leaf_*_pclk {}
  east clk clk {pin:u_merge.u_output.filled\[0\]$_DFF_P_/CLK} {}
}
set eco_clock_joins {
  u_registers.u_stalls.starved$* u_ray_distributor.ready_q$_DFF_P_/CLK
}
set gated_leaf_pattern clknet_leaf_*_clock_local_0_out
set join_leaf_limit 2

# EAST EVENT
# North margin detour (plan, Route of the east event), in um.
set crossing_from {east stall_sent}
set crossing_to {west stall_sent}
set crossing_buffer BUFx4_ASAP7_75t_R
set crossing_points {
  {538.0 190.0} {538.0 256.0} {407.5 256.0} {275.0 256.0} {142.7 256.0} {8.0 256.0}
}

# SCAN
# Runs of new flops, by name and clock, each into the nearest hop of its chains; a flop
# takes the first run that matches it.
set eco_scan_runs {
  u_registers.u_stalls.starved$* clk {0 1 2 3 4 5 6 7 8}
  u_registers.* clk {0 1 2 3 4 5 6 7 8}
  u_registers.* pclk {9}
  u_merge.u_output.* clk {0 1 2 3 4 5 6 7 8}
}
set scan_enable_buffer BUFx2_ASAP7_75t_R
set lockup_hold_margin 10        ;# ps, on placement estimates, as the release's stitching
