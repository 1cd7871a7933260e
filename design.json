{
  "top": "simancas_tvf",
  "files": [
    "rtl/tvf_pkg.sv",
    "rtl/tvf_band_ctrl.sv",
    "rtl/tvf_bist_mux.sv",
    "rtl/tvf_cache_bank.sv",
    "rtl/tvf_cfg_sync.sv",
    "rtl/tvf_clock_gate.sv",
    "rtl/tvf_detail.sv",
    "rtl/tvf_gated_register.sv",
    "rtl/tvf_gradient.sv",
    "rtl/tvf_input.sv",
    "rtl/tvf_interp.sv",
    "rtl/tvf_line_store.sv",
    "rtl/tvf_output.sv",
    "rtl/tvf_passthru.sv",
    "rtl/tvf_recip.sv",
    "rtl/tvf_regs.sv",
    "rtl/tvf_reset_sync.sv",
    "rtl/tvf_search.sv",
    "rtl/tvf_sram_512x64.sv",
    "rtl/tvf_sync.sv",
    "rtl/tvf_tile_cache.sv",
    "rtl/tvf_warp.sv",
    "rtl/simancas_tvf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fab_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "simancas_tvf_tb",
    "files": [
      "tb/simancas_tvf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=band_negative",
      "+test=resets",
      "+test=commit",
      "+test=bist",
      "+test=passthru +seed=3",
      "+test=band",
      "+test=search",
      "+test=sets +seed=4",
      "+test=warp",
      "+test=fuse_off"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tvf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/simancas_tvf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}