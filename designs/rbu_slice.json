{
  "top": "rbu_slice",
  "files": [
    "rtl/common/rbu_pkg.sv",
    "rtl/common/rbu_sram.sv",
    "rtl/slice/rbu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88888, "target_ns": 0.88888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rbu_tb",
    "files": [
      "rtl/common/rbu_clock_gate.sv",
      "rtl/common/rbu_sync.sv",
      "rtl/common/rbu_reset_sync.sv",
      "rtl/top/rbu_top.sv",
      "tb/rbu_tb.sv"
    ],
    "instance": "dut.u_slice_0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rbu_slice/config.mk", "sdc": ["constraints/rbu_slice.func.sdc", "constraints/rbu_slice.shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
