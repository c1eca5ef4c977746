{
  "top": "sre_tile",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_prefix_adder.sv",
    "rtl/sre_dadda_tree.sv",
    "rtl/sre_classify.sv",
    "rtl/sre_render.sv",
    "rtl/sre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": null,
  "bench": {
    "top": "sre_tile_tb",
    "files": [
      "tb/sre_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=corner +seed=2",
      "+test=stall +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sre_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
