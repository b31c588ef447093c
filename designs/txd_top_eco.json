{
  "top": "txd_top",
  "files": [
    "build/eco/src/rtl/txd_pkg.sv",
    "build/eco/src/rtl/txd_cg.sv",
    "build/eco/src/rtl/txd_rf_stage.sv",
    "build/eco/src/rtl/txd_ram_obuf.sv",
    "build/eco/src/rtl/txd_ingress.sv",
    "build/eco/src/rtl/txd_stage.sv",
    "build/eco/src/rtl/txd_align.sv",
    "build/eco/src/rtl/txd_extract.sv",
    "build/eco/src/rtl/txd_recon.sv",
    "build/eco/src/rtl/txd_obuf.sv",
    "build/eco/src/rtl/txd_lane.sv",
    "build/eco/src/rtl/txd_sync.sv",
    "build/eco/src/rtl/txd_rst_sync.sv",
    "build/eco/src/rtl/txd_ram_hdata.sv",
    "build/eco/src/rtl/txd_ram_htag.sv",
    "build/eco/src/rtl/txd_pll.sv",
    "build/eco/src/rtl/txd_apb.sv",
    "build/eco/src/rtl/txd_pllctl.sv",
    "build/eco/src/rtl/txd_csr.sv",
    "build/eco/src/rtl/txd_rstctl.sv",
    "build/eco/src/rtl/txd_ctl.sv",
    "build/eco/src/rtl/txd_req.sv",
    "build/eco/src/rtl/txd_hcache.sv",
    "build/eco/src/rtl/txd_fetch.sv",
    "build/eco/src/rtl/txd_ret.sv",
    "build/eco/src/rtl/txd_link.sv",
    "build/eco/src/rtl/txd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 26.042,
      "target_ns": 26.042
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txd_top_tb",
    "files": [
      "build/eco/src/tb/txd_codec.sv",
      "build/eco/src/tb/txd_l2_model.sv",
      "build/eco/src/tb/txd_apb_master.sv",
      "build/eco/src/tb/txd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_slow",
      "+test=misses",
      "+test=backpressure",
      "+test=apb",
      "+test=pll",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_ref",
      "+test=reset_all",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x34",
    "txd_pll",
    "txd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_texels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
