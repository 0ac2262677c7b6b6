{
  "top": "lfib",
  "files": ["rtl/lfib_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "lfib_tb",
    "files": ["model/lfib_model.sv", "tb/lfib_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfib_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/lfib.sdc"]},
  "goal": {"figure": "bench_desc_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
