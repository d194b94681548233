{
  "top": "zouk_rpn",
  "files": [
    "build/eco/src/rtl/zouk_rpn_pkg.sv",
    "build/eco/src/rtl/zouk_rpn.sv",
    "build/eco/src/rtl/axis_slice.sv",
    "build/eco/src/rtl/anchor_ingress.sv",
    "build/eco/src/rtl/score_histogram.sv",
    "build/eco/src/rtl/topk_select.sv",
    "build/eco/src/rtl/anchor_generator.sv",
    "build/eco/src/rtl/box_decoder.sv",
    "build/eco/src/rtl/exp_table.sv",
    "build/eco/src/rtl/multiply_add.sv",
    "build/eco/src/rtl/candidate_store.sv",
    "build/eco/src/rtl/nms_engine.sv",
    "build/eco/src/rtl/iou_lane.sv",
    "build/eco/src/rtl/proposal_store.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/config_registers.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/sram_1p_256x64.sv",
    "build/eco/src/rtl/sram_1p_64x256.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "zouk_rpn_tb",
    "files": ["build/eco/src/tb/axis_checker.sv", "build/eco/src/tb/zouk_rpn_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backtoback +seed=2",
      "+test=ties +seed=3",
      "+test=wide +seed=4",
      "+test=caps +seed=5",
      "+test=minside +seed=6",
      "+test=config +seed=7",
      "+test=errors +seed=8",
      "+test=clkreset +seed=9",
      "+test=apbreset +seed=10",
      "+test=minreset +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=multierror +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/zouk_rpn_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
