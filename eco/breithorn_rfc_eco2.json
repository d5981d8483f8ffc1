{
  "top": "breithorn_rfc",
  "files": [
    "build/eco2/src/rtl/rfc_sync.sv",
    "build/eco2/src/rtl/rfc_reset_sync.sv",
    "build/eco2/src/rtl/rfc_clock_gate.sv",
    "build/eco2/src/rtl/rfc_sram_128x64.sv",
    "build/eco2/src/rtl/rfc_idle.sv",
    "build/eco2/src/rtl/rfc_bank.sv",
    "build/eco2/src/rtl/rfc_xbar.sv",
    "build/eco2/src/rtl/rfc_wbq.sv",
    "build/eco2/src/rtl/rfc_cache.sv",
    "build/eco2/src/rtl/rfc_swap.sv",
    "build/eco2/src/rtl/rfc_sched.sv",
    "build/eco2/src/rtl/rfc_csr.sv",
    "build/eco2/src/rtl/breithorn_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "breithorn_rfc_tb",
    "files": [
      "build/eco2/src/model/rfc_control.sv",
      "build/eco2/src/model/rfc_model.sv",
      "build/eco2/src/tb/breithorn_rfc_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=miss",
      "+test=masks",
      "+test=uncached",
      "+test=loads",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/rfc_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}