{
  "top": "rat",
  "files": [
    "rtl/rat_pkg.sv",
    "rtl/rat.sv",
    "rtl/rat_apb.sv",
    "rtl/rat_clock_gate.sv",
    "rtl/rat_commit.sv",
    "rtl/rat_commit_map.sv",
    "rtl/rat_dirty_array.sv",
    "rtl/rat_epoch_ctrl.sv",
    "rtl/rat_epoch_tables.sv",
    "rtl/rat_free_list.sv",
    "rtl/rat_input.sv",
    "rtl/rat_output.sv",
    "rtl/rat_ready_table.sv",
    "rtl/rat_search.sv",
    "rtl/rat_sram_64x64.sv",
    "rtl/rat_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rat_tb",
    "files": [
      "tb/rat_model.sv",
      "tb/rat_traffic.sv",
      "tb/rat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=recovery",
      "+test=exhaust",
      "+test=limit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=bypass",
      "+test=nodest",
      "+test=wakeup"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rat_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rat_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Aasaraai and Moshovos, Towards a Viable Out-of-Order Soft Core: Copy-Free, Checkpointed Register Renaming"
    ]
  }
}
