{
  "top": "dugong_np",
  "files": [
    "build/eco1/rtl/common/dn_clock_gate.sv",
    "build/eco1/rtl/common/dn_reset_sync.sv",
    "build/eco1/rtl/common/dn_sram_index.sv",
    "build/eco1/rtl/common/dn_sram_vertex.sv",
    "build/eco1/rtl/common/dn_sync.sv",
    "build/eco1/rtl/tile/np_adder.sv",
    "build/eco1/rtl/tile/np_axis.sv",
    "build/eco1/rtl/tile/np_coplanar.sv",
    "build/eco1/rtl/tile/np_engine.sv",
    "build/eco1/rtl/tile/np_lane.sv",
    "build/eco1/rtl/tile/np_mult.sv",
    "build/eco1/rtl/tile/np_permute.sv",
    "build/eco1/rtl/tile/np_regfile.sv",
    "build/eco1/rtl/tile/np_sequencer.sv",
    "build/eco1/rtl/tile/np_tile.sv",
    "build/eco1/rtl/top/dn_dispatcher.sv",
    "build/eco1/rtl/top/dn_load_bus.sv",
    "build/eco1/rtl/top/dn_memories.sv",
    "build/eco1/rtl/top/dn_pair_port.sv",
    "build/eco1/rtl/top/dn_pair_queue.sv",
    "build/eco1/rtl/top/dn_query_tracker.sv",
    "build/eco1/rtl/top/dn_reg_bridge.sv",
    "build/eco1/rtl/top/dn_register_file.sv",
    "build/eco1/rtl/top/dn_result_capture.sv",
    "build/eco1/rtl/top/dn_robot_cache.sv",
    "build/eco1/rtl/top/dn_transform_lane.sv",
    "build/eco1/rtl/top/dn_transform_row.sv",
    "build/eco1/rtl/top/dn_verdict_queue.sv",
    "build/eco1/rtl/top/dugong_np.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dugong_np_tb",
    "files": [
      "build/eco1/tb/top/dugong_np_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kill",
      "+test=resets",
      "+test=regs",
      "+test=rewrite",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=extreme",
      "+test=backpressure",
      "+test=short",
      "+test=saturate",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "np_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dugong_np/config.mk",
    "sdc": [
      "flow/dugong_np/dugong_np.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
