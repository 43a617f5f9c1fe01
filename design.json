{
  "top": "hge",
  "files": [
    "rtl/hge_fp_add.sv",
    "rtl/hge_clock_gate.sv",
    "rtl/hge_regfile.sv",
    "rtl/hge_ingress.sv",
    "rtl/hge_conflict.sv",
    "rtl/hge_tree.sv",
    "rtl/hge_copy.sv",
    "rtl/hge_lanes.sv",
    "rtl/hge_sync.sv",
    "rtl/hge_reset_sync.sv",
    "rtl/hge_apb.sv",
    "rtl/hge_command.sv",
    "rtl/hge_bank.sv",
    "rtl/hge_readout.sv",
    "rtl/hge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "hge_tb",
    "files": [
      "tb/hge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=forward,single_bin",
      "+test=specials",
      "+test=format,flush_traffic",
      "+test=commands,stall",
      "+test=core_reset,apb_reset",
      "+test=long_run,random +seed=1",
      "+test=flush_wait",
      "+test=wait_resets",
      "+test=irq_back_to_back",
      "+test=apb_reset_command",
      "+test=reset_latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hge_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_increments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
