rtl/svot_pkg.sv
rtl/svot_step_pkg.sv
rtl/clock_gate.sv
rtl/cluster_registers.sv
rtl/gated_register.sv
rtl/interval_fifo.sv
rtl/interval_merge.sv
rtl/interval_merge_hop.sv
rtl/interval_output.sv
rtl/interval_queue.sv
rtl/node_bank_ram.sv
rtl/node_fetch.sv
rtl/node_load_broadcast.sv
rtl/partition_port.sv
rtl/ray_distributor.sv
rtl/ray_setup.sv
rtl/ray_state_ram.sv
rtl/ray_state_store.sv
rtl/reset_sync.sv
rtl/reset_tree.sv
rtl/restart_stack.sv
rtl/slab_test.sv
rtl/spine_down_bus.sv
rtl/stack_ram.sv
rtl/step_control.sv
rtl/step_scheduler.sv
rtl/svot_cluster.sv
rtl/svot_partition.sv
rtl/sync_cell.sv
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
macros/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/svot_cluster_tb.sv
