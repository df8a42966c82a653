{
  "top": "fcu_top",
  "files": [
    "rtl/fcu_synchronizer.sv",
    "rtl/fcu_clock_gate.sv",
    "rtl/fcu_reset_sync.sv",
    "rtl/fcu_skid_buffer.sv",
    "rtl/fcu_clock_mux.sv",
    "rtl/fcu_state_ram.sv",
    "rtl/fcu_weight_ram.sv",
    "rtl/fcu_ring_core_access.sv",
    "rtl/fcu_ring_node.sv",
    "rtl/fcu_tile_registers.sv",
    "rtl/fcu_average_lane.sv",
    "rtl/fcu_tile.sv",
    "rtl/fcu_link_select_registers.sv",
    "rtl/fcu_weight_fill.sv",
    "rtl/fcu_update_lane.sv",
    "rtl/fcu_weight_pick.sv",
    "rtl/fcu_link_select.sv",
    "rtl/fcu_packer.sv",
    "rtl/fcu_ring_port.sv",
    "rtl/fcu_top_registers.sv",
    "rtl/fcu_top.sv"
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
    "top": "fcu_top_tb",
    "files": [
      "tb/fcu_top_tb_pkg.sv",
      "tb/fcu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=level_write",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=errors",
      "+test=registers",
      "+test=stall",
      "+test=one_bank",
      "+test=large_k",
      "+test=config",
      "+test=refill_cut"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcu_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fcu_tile",
    "fcu_link_select"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcu_top/config.mk",
    "sdc": [
      "constraints/fcu_top.sdc"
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
