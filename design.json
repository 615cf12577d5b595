{
  "top": "rsmp",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_rst_sync.sv",
    "rtl/rsmp_clkgate.sv",
    "rtl/rsmp_sram_pos.sv",
    "rtl/rsmp_sram_tile.sv",
    "rtl/rsmp_posfifo.sv",
    "rtl/rsmp_srt_recip.sv",
    "rtl/rsmp_norm.sv",
    "rtl/rsmp_front.sv",
    "rtl/rsmp_accum.sv",
    "rtl/rsmp_lane.sv",
    "rtl/rsmp_in_slice.sv",
    "rtl/rsmp_out_slice.sv",
    "rtl/rsmp_tbuf_wr.sv",
    "rtl/rsmp_tbuf_rd.sv",
    "rtl/rsmp_seq.sv",
    "rtl/rsmp_apb.sv",
    "rtl/rsmp_cfg_cdc.sv",
    "rtl/rsmp.sv"
  ],
  "inc": [],
  "defines": {"RSMP_LANES": "2"},
  "clocks": [
    {"port": "vclk", "period_ns": 6.734, "target_ns": 6.734},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "vrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsmp_tb",
    "files": ["tb/rsmp_tb.sv"],
    "inc": [],
    "defines": {"RSMP_LANES": "2"},
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=magnify +seed=1",
      "+test=extreme +seed=2",
      "+test=tall",
      "+test=errors +seed=3",
      "+test=lanes +seed=4",
      "+test=modes +seed=5",
      "+test=resets",
      "+test=apb",
      "+test=idle",
      "+test=faults +seed=6",
      "+test=sync +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsmp_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/rsmp.sdc"]},
  "goal": {"figure": "bench_sustained_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
