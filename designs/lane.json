{
  "top": "lane",
  "files": [
    "rtl/oti_pkg.sv",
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
    "top": "lane_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=lane_basic +verilator+rand+reset+2 +verilator+seed+1",
      "+case=lane_edge +stall +verilator+rand+reset+2 +verilator+seed+2",
      "+case=lane_half_step +stall",
      "+case=lane_slow",
      "+case=lane_layer +verilator+rand+reset+2 +verilator+seed+3",
      "+case=lane_basic +stall +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/oti_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/lane_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
