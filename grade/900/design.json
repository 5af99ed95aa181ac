{
  "top": "genkwa_itp",
  "files": [
    "rtl/itp_sync.v",
    "rtl/itp_reset_sync.v",
    "rtl/itp_clock_gate.v",
    "rtl/itp_sram_256x128.v",
    "rtl/itp_lookup_port.v",
    "rtl/itp_bank.v",
    "rtl/itp_resolve_queue.v",
    "rtl/itp_fill_stage.v",
    "rtl/itp_events.v",
    "rtl/itp_ahb_regs.v",
    "rtl/genkwa_itp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genkwa_itp_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/itp_model.sv",
      "tb/genkwa_itp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=1",
      "+test=updates +seed=1",
      "+test=latency +seed=1",
      "+test=ahb +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflicts +seed=2",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/itp_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "grade/900/genkwa_itp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
