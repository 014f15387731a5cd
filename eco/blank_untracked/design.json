{
  "top": "mcr",
  "files": [
    "build/mcr_eco/src/rtl/mcr_pkg.sv",
    "build/mcr_eco/src/rtl/mcr.sv",
    "build/mcr_eco/src/rtl/mcr_async_fifo.sv",
    "build/mcr_eco/src/rtl/mcr_clock_gate.sv",
    "build/mcr_eco/src/rtl/mcr_corr_array.sv",
    "build/mcr_eco/src/rtl/mcr_corr_broadcast.sv",
    "build/mcr_eco/src/rtl/mcr_corr_control.sv",
    "build/mcr_eco/src/rtl/mcr_corr_feed.sv",
    "build/mcr_eco/src/rtl/mcr_corr_lane.sv",
    "build/mcr_eco/src/rtl/mcr_corr_normalizer.sv",
    "build/mcr_eco/src/rtl/mcr_corr_peak.sv",
    "build/mcr_eco/src/rtl/mcr_corr_refinement.sv",
    "build/mcr_eco/src/rtl/mcr_events.sv",
    "build/mcr_eco/src/rtl/mcr_fit.sv",
    "build/mcr_eco/src/rtl/mcr_fit_divider.sv",
    "build/mcr_eco/src/rtl/mcr_fit_multiplier.sv",
    "build/mcr_eco/src/rtl/mcr_fit_phase_table.sv",
    "build/mcr_eco/src/rtl/mcr_fit_solver.sv",
    "build/mcr_eco/src/rtl/mcr_pixel_input.sv",
    "build/mcr_eco/src/rtl/mcr_prefilter.sv",
    "build/mcr_eco/src/rtl/mcr_prefilter_fir.sv",
    "build/mcr_eco/src/rtl/mcr_prefilter_horizontal.sv",
    "build/mcr_eco/src/rtl/mcr_prefilter_taps.sv",
    "build/mcr_eco/src/rtl/mcr_regs.sv",
    "build/mcr_eco/src/rtl/mcr_regs_pulse.sv",
    "build/mcr_eco/src/rtl/mcr_reset_sync.sv",
    "build/mcr_eco/src/rtl/mcr_search_store.sv",
    "build/mcr_eco/src/rtl/mcr_sram.sv",
    "build/mcr_eco/src/rtl/mcr_store_bank.sv",
    "build/mcr_eco/src/rtl/mcr_store_capture.sv",
    "build/mcr_eco/src/rtl/mcr_store_jobs.sv",
    "build/mcr_eco/src/rtl/mcr_store_memory.sv",
    "build/mcr_eco/src/rtl/mcr_sync.sv",
    "build/mcr_eco/src/rtl/mcr_warp.sv",
    "build/mcr_eco/src/rtl/mcr_warp_buffers.sv",
    "build/mcr_eco/src/rtl/mcr_warp_fetch.sv",
    "build/mcr_eco/src/rtl/mcr_warp_fill.sv",
    "build/mcr_eco/src/rtl/mcr_warp_interp.sv",
    "build/mcr_eco/src/rtl/mcr_warp_output.sv",
    "build/mcr_eco/src/rtl/mcr_warp_setup.sv",
    "build/mcr_eco/src/rtl/mcr_warp_step.sv"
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
      "build/mcr_eco/src/tb/mcr_tb_pkg.sv",
      "build/mcr_eco/src/tb/mcr_tb_memory.sv",
      "build/mcr_eco/src/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mcr_eco/src/tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 600,
    "plusargs": [
      "+test=regs +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=track +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=size +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=untracked +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=warp +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=warp_steep +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=resets +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=reset_min +seed=2 +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=midframe +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=scale +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=overlap +cases=build/mcr_eco/src/tests/cases/bench",
      "+test=workload +cases=build/mcr_eco/src/tests/cases/bench"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mcr_eco/src/model/mcr_model.py",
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
