{
  "top": "frontend",
  "files": [
    "rtl/oti_pkg.sv",
    "rtl/frontend.sv",
    "rtl/fe_anchor_out.sv",
    "rtl/fe_black_level.sv",
    "rtl/fe_config.sv",
    "rtl/fe_correct.sv",
    "rtl/fe_framing.sv",
    "rtl/fe_homography.sv",
    "rtl/fe_ingress.sv",
    "rtl/fe_offset.sv",
    "rtl/fe_pixel_bus.sv",
    "rtl/fe_reciprocal.sv",
    "rtl/oti_sram_256x64.sv",
    "rtl/oti_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frontend_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ingress_driver.sv",
      "tb/frontend_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=frontend_pixels +restart",
      "+case=frontend_clamp +reset",
      "+case=frontend_framing",
      "+case=frontend_pixels +gaps +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oti_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frontend/config.mk",
    "sdc": [
      "flow/frontend/frontend_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
