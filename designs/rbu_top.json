{
  "top": "rbu_top",
  "files": [
    "rtl/common/rbu_pkg.sv",
    "rtl/common/rbu_sram.sv",
    "rtl/common/rbu_clock_gate.sv",
    "rtl/common/rbu_sync.sv",
    "rtl/common/rbu_reset_sync.sv",
    "rtl/slice/rbu_slice.sv",
    "rtl/top/rbu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88888, "target_ns": 0.88888},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rbu_tb",
    "files": ["tb/rbu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbu_model.py",
  "macros": ["fakeram_256x64", "rbu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/rbu_top/config.mk", "sdc": ["constraints/rbu_top.func.sdc", "constraints/rbu_top.shift.sdc"]},
  "goal": {"figure": "bench_rays_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
