{
  "top": "vtx_tagger",
  "files": [
    "build/eco1/src/rtl/vtx_clock_gate.sv",
    "build/eco1/src/rtl/vtx_gated_register.sv",
    "build/eco1/src/rtl/vtx_sync2.sv",
    "build/eco1/src/rtl/vtx_reset_sync.sv",
    "build/eco1/src/rtl/vtx_apb_bridge.sv",
    "build/eco1/src/rtl/vtx_counters.sv",
    "build/eco1/src/rtl/vtx_config.sv",
    "build/eco1/src/rtl/vtx_shower_input.sv",
    "build/eco1/src/rtl/vtx_lane.sv",
    "build/eco1/src/rtl/vtx_vertex_input.sv",
    "build/eco1/src/rtl/vtx_list_control.sv",
    "build/eco1/src/rtl/vtx_vertex_row.sv",
    "build/eco1/src/rtl/vtx_tag_encoder.sv",
    "build/eco1/src/rtl/vtx_tag_output.sv",
    "build/eco1/src/rtl/vtx_tagger.sv"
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
      "build/eco1/src/tb/vtx_tagger_tb_model.sv",
      "build/eco1/src/tb/vtx_tagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=reset_apb_cycle",
      "+test=saturated"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/vtx_model.py",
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
