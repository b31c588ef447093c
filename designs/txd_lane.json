{
  "top": "txd_lane",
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
    "rtl/txd_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txd_lane_tb",
    "files": ["tb/txd_codec.sv", "tb/txd_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=stream", "+test=cases", "+test=backpressure", "+test=random +seed=1", "+test=random +seed=2", "+test=malformed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txd_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/txd_lane.func.sdc"]},
  "goal": {"figure": "bench_texels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
