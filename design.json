{
  "top": "lfib",
  "files": [
    "rtl/lfib_pkg.sv",
    "rtl/lfib.sv",
    "rtl/lfib_action.sv",
    "rtl/lfib_admission.sv",
    "rtl/lfib_apb_core.sv",
    "rtl/lfib_apb_port.sv",
    "rtl/lfib_arbiter.sv",
    "rtl/lfib_clock_gate.sv",
    "rtl/lfib_context_ram.sv",
    "rtl/lfib_control.sv",
    "rtl/lfib_crossbar.sv",
    "rtl/lfib_egress.sv",
    "rtl/lfib_event_counter.sv",
    "rtl/lfib_ingress.sv",
    "rtl/lfib_label_bank.sv",
    "rtl/lfib_recirc.sv",
    "rtl/lfib_registers.sv",
    "rtl/lfib_resolver.sv",
    "rtl/lfib_return_mux.sv",
    "rtl/lfib_secded_decode.sv",
    "rtl/lfib_secded_stage.sv",
    "rtl/lfib_space_ram.sv",
    "rtl/lfib_sync.sv",
    "rtl/lfib_table_access.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lfib_tb",
    "files": [
      "model/lfib_model.sv",
      "tb/lfib_tb.sv",
      "tb/lfib_arbiter_monitor.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ecc",
      "+test=exceptions",
      "+test=latency",
      "+test=collisions",
      "+test=collisions +seed=2",
      "+test=retry_alone",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=xcheck"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lfib_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lfib.sdc",
      "constraints/lfib_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
