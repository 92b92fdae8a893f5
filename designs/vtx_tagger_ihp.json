{
  "top": "vtx_tagger",
  "files": [
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_gated_register.sv",
    "rtl/vtx_sync2.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_apb_bridge.sv",
    "rtl/vtx_counters.sv",
    "rtl/vtx_config.sv",
    "rtl/vtx_shower_input.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_vertex_input.sv",
    "rtl/vtx_list_control.sv",
    "rtl/vtx_vertex_row.sv",
    "rtl/vtx_tag_encoder.sv",
    "rtl/vtx_tag_output.sv",
    "rtl/vtx_tagger.sv"
  ],
  "inc": [],
  "defines": {
    "VTX_KIT_IHP": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.0761,
      "target_ns": 5.0761
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vtx_tagger_tb",
    "files": [
      "tb/vtx_tagger_tb_model.sv",
      "tb/vtx_tagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=arith",
      "+test=bounds",
      "+test=lists",
      "+test=mixed",
      "+test=ready",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +seed=3",
      "+test=reset_apb_cycle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/func/vtx_tagger_ihp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
