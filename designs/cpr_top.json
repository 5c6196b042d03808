{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_clock_mux.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_reset.sv",
    "rtl/lane_*.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_ingress.sv",
    "rtl/cpr_ring.sv",
    "rtl/cpr_spine.sv",
    "rtl/cpr_window.sv",
    "rtl/cpr_slip.sv",
    "rtl/cpr_egress.sv",
    "rtl/cpr_regs*.sv",
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp",  "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "hclk",     "period_ns": 4.0,     "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null,    "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": ["tb/cpr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=phase_noise",
      "+test=ramp",
      "+test=alternate",
      "+test=heavy_noise",
      "+test=slips",
      "+test=dsp_reset",
      "+test=relock",
      "+test=lock_loss",
      "+test=ahb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": ["fakeregfile_128x64", "cpr_lane"],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_top/config.mk",
    "sdc": ["constraints/cpr_top.func.sdc"]
  },
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Zhong et al., Improved Carrier Phase Estimation Algorithm Based on Linear Phase Interpolation",
      "Zhang and Qiu, High-Precision Fourth Power Carrier Phase Recovery Algorithm"
    ]
  }
}
