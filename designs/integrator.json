{
  "top": "integrator",
  "files": [
    "rtl/oti_pkg.sv",
    "rtl/oti_clock_gate.sv",
    "rtl/oti_reset_sync.sv",
    "rtl/oti_sram_256x64.sv",
    "rtl/oti_sync.sv",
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
    "rtl/frontend.sv",
    "rtl/lane.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_anchors.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_bilinear.sv",
    "rtl/lane_config.sv",
    "rtl/lane_gather.sv",
    "rtl/lane_handover.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_limit.sv",
    "rtl/lane_line_buffer.sv",
    "rtl/lane_tile.sv",
    "rtl/lane_tiles.sv",
    "rtl/top_axi_input_stage.sv",
    "rtl/top_axi_slice.sv",
    "rtl/top_crossing.sv",
    "rtl/top_drain_buffer.sv",
    "rtl/top_fill_buffer.sv",
    "rtl/top_layer_control.sv",
    "rtl/top_regfile.sv",
    "rtl/top_reset.sv",
    "rtl/top_tile_mover.sv",
    "rtl/integrator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "integrator_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/apb_master.sv",
      "tb/axi_memory.sv",
      "tb/ingress_driver.sv",
      "tb/scoreboard.sv",
      "tb/integrator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +latency=400",
      "+test=edges",
      "+test=dvdy",
      "+test=mask1",
      "+test=gaps",
      "+test=short",
      "+test=axi",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=framing",
      "+test=tilt",
      "+test=reorder +latency=400 +order=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oti_model.py",
  "macros": [
    "fakeram_256x64",
    "lane",
    "frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/integrator/config.mk",
    "sdc": [
      "flow/integrator/integrator_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
