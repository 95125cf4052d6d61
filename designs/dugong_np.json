{
  "top": "dugong_np",
  "files": [
    "rtl/common/dn_clock_gate.sv",
    "rtl/common/dn_reset_sync.sv",
    "rtl/common/dn_sram_index.sv",
    "rtl/common/dn_sram_vertex.sv",
    "rtl/common/dn_sync.sv",
    "rtl/tile/np_adder.sv",
    "rtl/tile/np_axis.sv",
    "rtl/tile/np_coplanar.sv",
    "rtl/tile/np_engine.sv",
    "rtl/tile/np_lane.sv",
    "rtl/tile/np_mult.sv",
    "rtl/tile/np_permute.sv",
    "rtl/tile/np_regfile.sv",
    "rtl/tile/np_sequencer.sv",
    "rtl/tile/np_tile.sv",
    "rtl/top/dn_dispatcher.sv",
    "rtl/top/dn_load_bus.sv",
    "rtl/top/dn_memories.sv",
    "rtl/top/dn_pair_port.sv",
    "rtl/top/dn_pair_queue.sv",
    "rtl/top/dn_query_tracker.sv",
    "rtl/top/dn_reg_bridge.sv",
    "rtl/top/dn_register_file.sv",
    "rtl/top/dn_result_capture.sv",
    "rtl/top/dn_robot_cache.sv",
    "rtl/top/dn_transform_lane.sv",
    "rtl/top/dn_transform_row.sv",
    "rtl/top/dn_verdict_queue.sv",
    "rtl/top/dugong_np.sv"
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
      "build/bench/tb/top/dugong_np_tb.sv"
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
