{
  "top": "breithorn_rfc",
  "files": [
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sram_128x64.sv",
    "rtl/rfc_idle.sv",
    "rtl/rfc_bank.sv",
    "rtl/rfc_xbar.sv",
    "rtl/rfc_wbq.sv",
    "rtl/rfc_cache.sv",
    "rtl/rfc_swap.sv",
    "rtl/rfc_sched.sv",
    "rtl/rfc_csr.sv",
    "rtl/breithorn_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "breithorn_rfc_tb",
    "files": ["model/rfc_control.sv", "model/rfc_model.sv", "tb/breithorn_rfc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=swap", "+test=miss", "+test=masks", "+test=uncached", "+test=loads",
                 "+test=reset_core", "+test=reset_cfg", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=registers", "+test=ordering"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfc_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
