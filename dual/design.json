{
  "top": "hge_dual",
  "files": [
    "rtl/hge_fp_add.sv",
    "dual/rtl/hge_dual_fp_add.sv",
    "rtl/hge_clock_gate.sv",
    "rtl/hge_regfile.sv",
    "rtl/hge_ingress.sv",
    "rtl/hge_conflict.sv",
    "dual/rtl/hge_dual_tree.sv",
    "dual/rtl/hge_dual_copy.sv",
    "dual/rtl/hge_dual_lanes.sv",
    "rtl/hge_sync.sv",
    "rtl/hge_reset_sync.sv",
    "dual/rtl/hge_dual_apb.sv",
    "dual/rtl/hge_dual_command.sv",
    "rtl/hge_bank.sv",
    "rtl/hge_readout.sv",
    "dual/rtl/hge_dual.sv"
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
    "top": "hge_dual_tb",
    "files": [
      "dual/tb/hge_dual_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=forward,single_bin,edge_single_bin,ports_by_set,sweep_start,forward_by_set",
      "+test=specials,refusal_cause",
      "+test=format,flush_traffic,edge_format",
      "+test=commands,stall,sweep_refusal",
      "+test=core_reset,apb_reset",
      "+test=long_run,random +seed=1",
      "+test=flush_wait,wait_stall,idle_flush",
      "+test=wait_resets,wait_core_reset",
      "+test=irq_back_to_back,wait_irq",
      "+test=apb_reset_command,wait_apb_reset,switch_apb_reset",
      "+test=reset_latency,refusal_reset,switch_core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hge_dual_model.py",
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
    "figure": "bench_min_long_run_increments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
