{
  "top": "cpr_lane",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/lane_*.sv",
    "rtl/cpr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 0.88889, "target_ns": 0.88889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [],
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/cpr_clock_mux.sv",
      "rtl/cpr_sram_128x64.sv",
      "rtl/cpr_reset.sv",
      "rtl/cpr_ingress.sv",
      "rtl/cpr_ring.sv",
      "rtl/cpr_spine.sv",
      "rtl/cpr_window.sv",
      "rtl/cpr_slip.sv",
      "rtl/cpr_egress.sv",
      "rtl/cpr_regs*.sv",
      "rtl/cpr_top.sv",
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_lane/config.mk",
    "sdc": ["constraints/cpr_lane.func.sdc"]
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
