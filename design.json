{
  "top": "tone_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/frame_tags.sv",
    "rtl/pixel_input.sv",
    "rtl/color_matrix.sv",
    "rtl/luma_weight.sv",
    "rtl/log2_shaper.sv",
    "rtl/histogram.sv",
    "rtl/lut_address.sv",
    "rtl/lut_banks.sv",
    "rtl/corner_crossbar.sv",
    "rtl/tetra_interp.sv",
    "rtl/tone_curve.sv",
    "rtl/output_crossbar.sv",
    "rtl/tone_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tone_engine_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cells/AO22x1_ASAP7_75t_L.sv",
      "tb/cells/INVx1_ASAP7_75t_L.sv",
      "model/tone_model_pkg.sv",
      "tb/tone_bench_pkg.sv",
      "tb/tone_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=histogram +seed=2",
      "+test=short_frames +seed=3",
      "+test=commit +seed=4",
      "+test=registers +seed=5",
      "+test=lut_traffic +seed=6",
      "+test=gaps +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tone_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tone_engine_func.sdc"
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
