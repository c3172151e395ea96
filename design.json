{
  "top": "surigao_ide",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk",   "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mgmt_clk",   "period_ns": 4.0, "target_ns": 4.0},
    {"port": "test_clk_0", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_1", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_2", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_3", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "surigao_ide_tb",
    "files": ["tb/ide_tb_gcm_pkg.sv", "tb/ide_tb_model_pkg.sv", "tb/surigao_ide_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=single_stream", "+test=keys", "+test=skid",
                 "+test=backpressure", "+test=spacing", "+test=regs", "+test=resets",
                 "+test=testmode", "+test=mbist", "+test=protocol", "+test=tag_pairs"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ide_model",
  "macros": ["ide_lane", "fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/surigao_ide/config.mk", "sdc": ["flow/sdc/surigao_ide.sdc"]},
  "goal": {"figure": "bench_flit_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
