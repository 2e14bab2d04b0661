{
  "top": "dorado_bf",
  "files": [
    "rtl/dorado_pkg.sv",
    "rtl/dorado_cg.sv",
    "rtl/dorado_clk_mux.sv",
    "rtl/dorado_rst_sync.sv",
    "rtl/dorado_sync2.sv",
    "rtl/dorado_sram.sv",
    "rtl/dorado_regs_field.sv",
    "rtl/dorado_regs.sv",
    "rtl/dorado_cfg.sv",
    "rtl/dorado_ingest.sv",
    "rtl/dorado_trig_rom.sv",
    "rtl/dorado_coef_gen.sv",
    "rtl/dorado_cmul.sv",
    "rtl/dorado_lane_feed.sv",
    "rtl/dorado_lane.sv",
    "rtl/dorado_az.sv",
    "rtl/dorado_memtest.sv",
    "rtl/dorado_ct.sv",
    "rtl/dorado_el.sv",
    "rtl/dorado_out.sv",
    "rtl/dorado_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "axi_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorado_tb",
    "files": [
      "tb/dorado_tb_pkg.sv",
      "tb/dorado_tb_model.sv",
      "tb/dorado_tb_axi.sv",
      "tb/dorado_tb_chan.sv",
      "tb/dorado_tb_det.sv",
      "tb/dorado_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=tags",
      "+test=commit",
      "+test=zones",
      "+test=drain",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min +seed=1",
      "+test=saturation",
      "+test=vectors +vectors=tests/cases/two_snapshots",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dorado_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks_117_5.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
