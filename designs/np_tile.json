{
  "top": "np_tile",
  "files": [
    "rtl/common/dn_clock_gate.sv",
    "rtl/tile/np_adder.sv",
    "rtl/tile/np_axis.sv",
    "rtl/tile/np_coplanar.sv",
    "rtl/tile/np_engine.sv",
    "rtl/tile/np_lane.sv",
    "rtl/tile/np_mult.sv",
    "rtl/tile/np_permute.sv",
    "rtl/tile/np_regfile.sv",
    "rtl/tile/np_sequencer.sv",
    "rtl/tile/np_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "np_tile_tb",
    "files": [
      "tb/tile/np_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors +seed=1",
      "+test=vectors +seed=2",
      "+test=vectors +seed=5 +symmetry",
      "+test=vectors +seed=7 +symmetry",
      "+test=throughput",
      "+test=schedule",
      "+test=cancel +seed=3",
      "+test=cancel +seed=6 +symmetry",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pair_test.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/np_tile/config.mk",
    "sdc": [
      "flow/np_tile/np_tile.sdc"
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
