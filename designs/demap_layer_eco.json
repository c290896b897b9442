{
  "top": "demap_layer",
  "files": [
    "build/eco/rtl/common/demap_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/common/sram_256x64.sv",
    "build/eco/rtl/common/sync_2ff.sv",
    "build/eco/rtl/layer/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "demap_tb",
    "files": ["build/eco/rtl/top/*.sv", "model/demap_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_layer0",
    "plusargs": ["+test=workload +eco", "+test=mixed +eco", "+test=shared_sram +eco", "+test=reload +eco", "+test=disable +eco", "+test=reset +eco", "+test=registers +eco", "+test=framing +eco", "+test=thresholds +eco", "+test=random +eco", "+test=sequence +eco", "+test=pressure +eco"]
  },
  "spec": "doc/interface.rst",
  "model": "model/demap_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/demap_layer_io.sdc", "constraints/demap_layer.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
