{
  "top": "dfb",
  "files": [
    "rtl/dfb_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/beam_in.sv",
    "rtl/bin_power.sv",
    "rtl/cfar.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/corner_turn.sv",
    "rtl/det_out.sv",
    "rtl/fft256.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_scale.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hann_table.sv",
    "rtl/hop_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/ridge.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/status_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_table.sv",
    "rtl/window.sv",
    "rtl/dfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfb_tb",
    "files": [
      "tb/dfb_tb_pkg.sv",
      "tb/dfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ahb",
      "+test=backpressure",
      "+test=store_full",
      "+test=cfar_wrap",
      "+test=bfp",
      "+test=settings",
      "+test=ridge",
      "+test=ping",
      "+test=resets",
      "+test=settings_hreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
