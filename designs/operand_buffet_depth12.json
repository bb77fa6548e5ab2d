{
  "top": "operand_buffet",
  "files": [
    "build/eco/src/rtl/buffet_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/child_read_group.sv",
    "build/eco/src/rtl/child_request_buffer.sv",
    "build/eco/src/rtl/child_buffet.sv",
    "build/eco/src/rtl/tile_fill.sv",
    "build/eco/src/rtl/buffet_tile.sv",
    "build/eco/src/rtl/fill_port.sv",
    "build/eco/src/rtl/line_store.sv",
    "build/eco/src/rtl/mask_read_port.sv",
    "build/eco/src/rtl/mask_store.sv",
    "build/eco/src/rtl/drain.sv",
    "build/eco/src/rtl/multicast.sv",
    "build/eco/src/rtl/retire.sv",
    "build/eco/src/rtl/ctrl_port.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/march_bist.sv",
    "build/eco/src/rtl/operand_buffet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "ctrl_clk",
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
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "operand_buffet_tb",
    "files": [
      "build/eco/src/tb/operand_buffet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=rows",
      "+test=drain_stall",
      "+test=unicast_window",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=ctrl_core_reset",
      "+test=march",
      "+test=march_fault +stuck_instance=u_sram_5 +stuck_word=171 +stuck_bit=77 +stuck_value=1 +stuck_instance_b=u_sram_6 +stuck_word_b=84 +stuck_bit_b=70 +stuck_value_b=0 +stuck_each=1",
      "+test=modes",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/buffet_model.py",
  "macros": [
    "fakeram_256x128",
    "buffet_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/operand_buffet_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CHILD_DEPTH_ENTRIES=12",
    "BUFFET_FILL_GATING=1"
  ]
}
