{
  "top": "txd_top",
  "files": [
    "rtl/txd_pkg.sv",
    "rtl/txd_cg.sv",
    "rtl/txd_rf_stage.sv",
    "rtl/txd_ram_obuf.sv",
    "rtl/txd_ingress.sv",
    "rtl/txd_stage.sv",
    "rtl/txd_align.sv",
    "rtl/txd_extract.sv",
    "rtl/txd_recon.sv",
    "rtl/txd_obuf.sv",
    "rtl/txd_lane.sv",
    "rtl/txd_sync.sv",
    "rtl/txd_rst_sync.sv",
    "rtl/txd_ram_hdata.sv",
    "rtl/txd_ram_htag.sv",
    "rtl/txd_pll.sv",
    "rtl/txd_apb.sv",
    "rtl/txd_pllctl.sv",
    "rtl/txd_csr.sv",
    "rtl/txd_rstctl.sv",
    "rtl/txd_ctl.sv",
    "rtl/txd_req.sv",
    "rtl/txd_hcache.sv",
    "rtl/txd_fetch.sv",
    "rtl/txd_ret.sv",
    "rtl/txd_link.sv",
    "rtl/txd_top.sv"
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
      "tb/txd_codec.sv",
      "tb/txd_l2_model.sv",
      "tb/txd_apb_master.sv",
      "tb/txd_top_tb.sv"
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
      "+test=malformed"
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
