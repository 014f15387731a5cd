{
  "top": "mcr",
  "files": [
    "rtl/mcr_pkg.sv",
    "rtl/mcr.sv",
    "rtl/mcr_async_fifo.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_corr_array.sv",
    "rtl/mcr_corr_broadcast.sv",
    "rtl/mcr_corr_control.sv",
    "rtl/mcr_corr_feed.sv",
    "rtl/mcr_corr_lane.sv",
    "rtl/mcr_corr_normalizer.sv",
    "rtl/mcr_corr_peak.sv",
    "rtl/mcr_corr_refinement.sv",
    "rtl/mcr_events.sv",
    "rtl/mcr_fit.sv",
    "rtl/mcr_fit_divider.sv",
    "rtl/mcr_fit_multiplier.sv",
    "rtl/mcr_fit_phase_table.sv",
    "rtl/mcr_fit_solver.sv",
    "rtl/mcr_pixel_input.sv",
    "rtl/mcr_prefilter.sv",
    "rtl/mcr_prefilter_fir.sv",
    "rtl/mcr_prefilter_horizontal.sv",
    "rtl/mcr_prefilter_taps.sv",
    "rtl/mcr_regs.sv",
    "rtl/mcr_regs_pulse.sv",
    "rtl/mcr_reset_sync.sv",
    "rtl/mcr_search_store.sv",
    "rtl/mcr_sram.sv",
    "rtl/mcr_store_bank.sv",
    "rtl/mcr_store_capture.sv",
    "rtl/mcr_store_jobs.sv",
    "rtl/mcr_store_memory.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_warp.sv",
    "rtl/mcr_warp_buffers.sv",
    "rtl/mcr_warp_fetch.sv",
    "rtl/mcr_warp_fill.sv",
    "rtl/mcr_warp_interp.sv",
    "rtl/mcr_warp_output.sv",
    "rtl/mcr_warp_setup.sv",
    "rtl/mcr_warp_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pix_clk",
      "period_ns": 5.71,
      "target_ns": 5.71
    },
    {
      "port": "lite_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "build/bench/tb/mcr_tb_pkg.sv",
      "build/bench/tb/mcr_tb_memory.sv",
      "build/bench/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 600,
    "plusargs": [
      "+test=regs",
      "+test=track",
      "+test=size",
      "+test=untracked",
      "+test=warp",
      "+test=warp_steep",
      "+test=resets",
      "+test=reset_min +seed=2",
      "+test=midframe",
      "+test=scale",
      "+test=overlap",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
