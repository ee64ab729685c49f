{
  "top": "band_slice",
  "files": [
    "rtl/common/nlc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_deskew.sv",
    "rtl/slice/deskew_line.sv",
    "rtl/slice/term_generator.sv",
    "rtl/slice/coef_registers.sv",
    "rtl/slice/kernel_filter.sv",
    "rtl/slice/band_slice.sv"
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
  "bench": {
    "top": "tb",
    "files": [
      "rtl/common/sync_cell.sv",
      "rtl/common/metal_revision.sv",
      "rtl/common/sram_basis.sv",
      "rtl/common/sram_residual.sv",
      "rtl/common/sram_coef.sv",
      "rtl/adapt/adapt_config.sv",
      "rtl/adapt/adapt_sequencer.sv",
      "rtl/adapt/adapt_window.sv",
      "rtl/adapt/adapt_capture.sv",
      "rtl/adapt/adapt_lane.sv",
      "rtl/adapt/adapt_correlator.sv",
      "rtl/adapt/adapt_coef_banks.sv",
      "rtl/adapt/adaptation.sv",
      "rtl/top/lockhart_nlc.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=band_gaps",
      "+test=deskew",
      "+test=rails",
      "+test=capture_discard",
      "+test=capture_stop",
      "+test=range_update",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_random",
      "+test=capture_enable",
      "+test=capture_config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlc_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
