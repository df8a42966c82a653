{
  "top": "fcu_link_select",
  "files": [
    "rtl/fcu_synchronizer.sv",
    "rtl/fcu_clock_gate.sv",
    "rtl/fcu_reset_sync.sv",
    "rtl/fcu_skid_buffer.sv",
    "rtl/fcu_weight_ram.sv",
    "rtl/fcu_ring_core_access.sv",
    "rtl/fcu_ring_node.sv",
    "rtl/fcu_link_select_registers.sv",
    "rtl/fcu_weight_fill.sv",
    "rtl/fcu_update_lane.sv",
    "rtl/fcu_weight_pick.sv",
    "rtl/fcu_link_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcu_link_select_tb",
    "files": [
      "tb/fcu_link_select_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=model",
      "+test=init",
      "+test=traffic",
      "+test=latency",
      "+test=forwarding",
      "+test=one_bank",
      "+test=skid",
      "+test=refill",
      "+test=core_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcu_link_select/config.mk",
    "sdc": [
      "constraints/fcu_link_select.sdc"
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
