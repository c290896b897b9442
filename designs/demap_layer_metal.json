{
  "top": "demap_layer",
  "files": [
    "build/metal/rtl/common/demap_pkg.sv",
    "build/metal/rtl/common/clock_gate.sv",
    "build/metal/rtl/common/reset_sync.sv",
    "build/metal/rtl/common/sram_256x64.sv",
    "build/metal/rtl/common/sync_2ff.sv",
    "build/metal/rtl/layer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "demap_tb",
    "files": ["build/metal/rtl/top/*.sv", "model/demap_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_layer0",
    "plusargs": ["+test=workload +metal", "+test=mixed +metal", "+test=shared_sram +metal", "+test=reload +metal", "+test=disable +metal", "+test=reset +metal", "+test=registers +metal", "+test=framing +metal", "+test=thresholds +metal", "+test=random +metal", "+test=sequence +metal", "+test=pressure +metal"]
  },
  "spec": "doc/interface.rst",
  "model": "model/demap_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/demap_layer_io.sdc", "constraints/demap_layer.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
