{
  "top": "cirt_chip",
  "files": [
    "rtl/cirt_aligner.sv",
    "rtl/cirt_async_fifo.sv",
    "rtl/cirt_chip.sv",
    "rtl/cirt_clock_gate.sv",
    "rtl/cirt_clock_mux.sv",
    "rtl/cirt_clocks.sv",
    "rtl/cirt_core.sv",
    "rtl/cirt_correlator.sv",
    "rtl/cirt_divider.sv",
    "rtl/cirt_formatter.sv",
    "rtl/cirt_interpolator.sv",
    "rtl/cirt_magnitude.sv",
    "rtl/cirt_mbist.sv",
    "rtl/cirt_merger.sv",
    "rtl/cirt_phasor.sv",
    "rtl/cirt_reference_pair.sv",
    "rtl/cirt_regs.sv",
    "rtl/cirt_ring.sv",
    "rtl/cirt_sequencer.sv",
    "rtl/cirt_sram_256x64.sv",
    "rtl/cirt_sram_512x64.sv",
    "rtl/cirt_sync.sv",
    "rtl/cirt_tracker.sv",
    "rtl/cirt_wide_multiplier.sv",
    "rtl/cirt_win_capture.sv",
    "rtl/cirt_window_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "win_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cirt_tb",
    "files": [
      "tb/cirt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=latency",
      "+test=blinks",
      "+test=overflow",
      "+test=ring",
      "+test=mbist",
      "+test=anchor",
      "+test=idle",
      "+test=resets",
      "+test=report_reset",
      "+test=discard"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cirt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cirt/setup.tcl",
    "sdc": [
      "sdc/func.sdc"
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
