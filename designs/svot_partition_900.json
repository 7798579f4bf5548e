{
  "top": "svot_partition",
  "files": [
    "build/ghz/src/rtl/svot_pkg.sv",
    "build/ghz/src/rtl/svot_step_pkg.sv",
    "build/ghz/src/rtl/clock_gate.sv",
    "build/ghz/src/rtl/node_bank_ram.sv",
    "build/ghz/src/rtl/ray_state_ram.sv",
    "build/ghz/src/rtl/stack_ram.sv",
    "build/ghz/src/rtl/ray_setup.sv",
    "build/ghz/src/rtl/step_scheduler.sv",
    "build/ghz/src/rtl/node_fetch.sv",
    "build/ghz/src/rtl/ray_state_store.sv",
    "build/ghz/src/rtl/slab_test.sv",
    "build/ghz/src/rtl/restart_stack.sv",
    "build/ghz/src/rtl/step_control.sv",
    "build/ghz/src/rtl/interval_queue.sv",
    "build/ghz/src/rtl/svot_partition.sv"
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
      "build/ghz/src/rtl/sync_cell.sv",
      "build/ghz/src/rtl/reset_sync.sv",
      "build/ghz/src/rtl/reset_tree.sv",
      "build/ghz/src/rtl/gated_register.sv",
      "build/ghz/src/rtl/ray_distributor.sv",
      "build/ghz/src/rtl/node_load_broadcast.sv",
      "build/ghz/src/rtl/spine_down_bus.sv",
      "build/ghz/src/rtl/partition_port.sv",
      "build/ghz/src/rtl/interval_fifo.sv",
      "build/ghz/src/rtl/interval_merge_hop.sv",
      "build/ghz/src/rtl/interval_merge.sv",
      "build/ghz/src/rtl/interval_output.sv",
      "build/ghz/src/rtl/stall_counters.sv",
      "build/ghz/src/rtl/cluster_registers.sv",
      "build/ghz/src/rtl/svot_cluster.sv",
      "build/ghz/src/tb/svot_cluster_tb.sv"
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
      "+test=ten_rays",
      "+test=access_error",
      "+test=setup_hold_backpressure"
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
