{
  "top": "elkins_dpe",
  "files": [
    "rtl/adc_pipeline.sv",
    "rtl/capture_control.sv",
    "rtl/capture_sequence.sv",
    "rtl/cdc_sync.sv",
    "rtl/channel_capture.sv",
    "rtl/channel_coef_bank.sv",
    "rtl/channel_delay_line.sv",
    "rtl/channel_equalizer.sv",
    "rtl/channel_regs.sv",
    "rtl/channel_resampler.sv",
    "rtl/clock_gate.sv",
    "rtl/config_bus.sv",
    "rtl/dpe_channel.sv",
    "rtl/elkins_dpe.sv",
    "rtl/energy_accumulator.sv",
    "rtl/peak_interpolator.sv",
    "rtl/power_record.sv",
    "rtl/power_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/signed_multiplier.sv",
    "rtl/skew_estimator.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elkins_dpe_tb",
    "files": [
      "model/dpe_model_pkg.sv",
      "tb/dpe_bench_pkg.sv",
      "tb/elkins_dpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=deskew",
      "+test=deskew_edges",
      "+test=ring",
      "+test=capture",
      "+test=stop_start",
      "+test=reload",
      "+test=energy",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "dpe_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/elkins_dpe/config.mk",
    "sdc": [
      "constraints/elkins_dpe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}