{
  "top": "hdr_stitch",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_ram.sv",
    "rtl/lane_input.sv",
    "rtl/lane_offset.sv",
    "rtl/curve_segment.sv",
    "rtl/curve_multiply.sv",
    "rtl/stitch_multiply.sv",
    "rtl/blend_setup.sv",
    "rtl/blend_multiply.sv",
    "rtl/blend_sum.sv",
    "rtl/lane_writeback.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_ctrl.sv",
    "rtl/hdr_stitch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdr_stitch_tb",
    "files": [
      "tb/hdr_stitch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=bubbles +seed=2",
      "+test=table +seed=3",
      "+test=apply +seed=4",
      "+test=commit +seed=5",
      "+test=adapt_busy",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=reset_replay +seed=9",
      "+test=corners +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
