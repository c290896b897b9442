{
  "top": "demap_top",
  "files": [
    "rtl/common/demap_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/layer/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demap_tb",
    "files": ["model/demap_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=mixed", "+test=shared_sram", "+test=reload", "+test=disable", "+test=reset", "+test=registers", "+test=framing", "+test=thresholds", "+test=random", "+test=sequence", "+test=pressure"]
  },
  "spec": "doc/interface.rst",
  "model": "model/demap_model_pkg.sv",
  "macros": ["fakeram_256x64", "demap_layer"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/demap_top_io.sdc", "constraints/demap_top.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
