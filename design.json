{
  "top": "zouk_rpn",
  "files": [
    "rtl/zouk_rpn_pkg.sv",
    "rtl/zouk_rpn.sv",
    "rtl/axis_slice.sv",
    "rtl/anchor_ingress.sv",
    "rtl/score_histogram.sv",
    "rtl/topk_select.sv",
    "rtl/anchor_generator.sv",
    "rtl/box_decoder.sv",
    "rtl/exp_table.sv",
    "rtl/multiply_add.sv",
    "rtl/candidate_store.sv",
    "rtl/nms_engine.sv",
    "rtl/iou_lane.sv",
    "rtl/proposal_store.sv",
    "rtl/apb_bridge.sv",
    "rtl/config_registers.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_cell.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv"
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
    "files": ["tb/axis_checker.sv", "tb/zouk_rpn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/zouk_rpn_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
