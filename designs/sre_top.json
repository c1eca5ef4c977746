{
  "top": "sre_top",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_axil_regs.sv",
    "rtl/sre_classify.sv",
    "rtl/sre_clock_divider.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_column_records.sv",
    "rtl/sre_coverage_buffer.sv",
    "rtl/sre_coverage_window.sv",
    "rtl/sre_dadda_tree.sv",
    "rtl/sre_kernel_memory.sv",
    "rtl/sre_kernel_port.sv",
    "rtl/sre_orient_buffer.sv",
    "rtl/sre_orient_window.sv",
    "rtl/sre_pixel_collect.sv",
    "rtl/sre_prefix_adder.sv",
    "rtl/sre_render.sv",
    "rtl/sre_sequencer.sv",
    "rtl/sre_shadow_config.sv",
    "rtl/sre_sram.sv",
    "rtl/sre_stream_control.sv",
    "rtl/sre_stream_in.sv",
    "rtl/sre_stream_out.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_tile.sv",
    "rtl/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_top_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/sre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=bubbles +seed=3",
      "+test=short_swaths",
      "+test=framing",
      "+test=resets",
      "+test=reset_min +seed=4",
      "+test=registers",
      "+test=reset_cuts +seed=6",
      "+test=classes +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram7_64x256",
    "sre_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
