{
  "top": "ide_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk",   "period_ns": 1.0, "target_ns": 1.0},
    {"port": "test_clk_0", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_1", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_2", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk_3", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "surigao_ide_tb",
    "files": ["rtl/top/*.sv", "tb/ide_tb_gcm_pkg.sv", "tb/ide_tb_model_pkg.sv", "tb/surigao_ide_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": ["+test=workload", "+test=single_stream", "+test=keys", "+test=skid",
                 "+test=backpressure", "+test=spacing", "+test=regs", "+test=resets",
                 "+test=testmode", "+test=mbist"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ide_model",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/ide_lane/config.mk", "sdc": ["flow/sdc/ide_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
