{
  "top": "demap_layer",
  "files": [
    "rtl/common/demap_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/layer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "demap_tb",
    "files": ["rtl/top/*.sv", "model/demap_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_layer0",
    "plusargs": ["+test=workload", "+test=mixed", "+test=shared_sram", "+test=reload", "+test=disable", "+test=reset", "+test=registers", "+test=framing", "+test=thresholds", "+test=random", "+test=sequence", "+test=pressure"]
  },
  "spec": "doc/interface.rst",
  "model": "model/demap_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/demap_layer_io.sdc", "constraints/demap_layer.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
