{
  "top": "fcu_tile",
  "files": [
    "rtl/fcu_synchronizer.sv",
    "rtl/fcu_clock_gate.sv",
    "rtl/fcu_reset_sync.sv",
    "rtl/fcu_skid_buffer.sv",
    "rtl/fcu_state_ram.sv",
    "rtl/fcu_ring_core_access.sv",
    "rtl/fcu_ring_node.sv",
    "rtl/fcu_tile_registers.sv",
    "rtl/fcu_average_lane.sv",
    "rtl/fcu_tile.sv"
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
    "top": "fcu_tile_tb",
    "files": [
      "tb/fcu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=model",
      "+test=average",
      "+test=stall",
      "+test=parity",
      "+test=drop",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcu_tile/config.mk",
    "sdc": [
      "constraints/fcu_tile.sdc"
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
