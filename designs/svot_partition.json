{
  "top": "svot_partition",
  "files": [
    "rtl/svot_pkg.sv",
    "rtl/svot_step_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/node_bank_ram.sv",
    "rtl/ray_state_ram.sv",
    "rtl/stack_ram.sv",
    "rtl/ray_setup.sv",
    "rtl/step_scheduler.sv",
    "rtl/node_fetch.sv",
    "rtl/ray_state_store.sv",
    "rtl/slab_test.sv",
    "rtl/restart_stack.sv",
    "rtl/step_control.sv",
    "rtl/interval_queue.sv",
    "rtl/svot_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svot_cluster_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_tree.sv",
      "rtl/gated_register.sv",
      "rtl/ray_distributor.sv",
      "rtl/node_load_broadcast.sv",
      "rtl/spine_down_bus.sv",
      "rtl/partition_port.sv",
      "rtl/interval_fifo.sv",
      "rtl/interval_merge_hop.sv",
      "rtl/interval_merge.sv",
      "rtl/interval_output.sv",
      "rtl/cluster_registers.sv",
      "rtl/svot_cluster.sv",
      "tb/svot_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=overflow",
      "+test=node_load",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=extreme",
      "+test=ten_rays"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/svot_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/settings.tcl",
    "sdc": [
      "constraints/svot_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
