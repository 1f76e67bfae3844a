{
  "top": "cck_top",
  "files": [
    "rtl/cck_pkg.sv",
    "rtl/cck_clock_gate.sv",
    "rtl/cck_vector_ram.sv",
    "rtl/cck_trace_ram.sv",
    "rtl/cck_bank_lines.sv",
    "rtl/cck_bank_judge.sv",
    "rtl/cck_bank.sv",
    "rtl/cck_ingress_check.sv",
    "rtl/cck_ingress_seen.sv",
    "rtl/cck_ingress_trace.sv",
    "rtl/cck_ingress.sv",
    "rtl/cck_top_control.sv",
    "rtl/cck_top_record.sv",
    "rtl/cck_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cck_tb",
    "files": [
      "model/cck_model_pkg.sv",
      "tb/cck_tb_pkg.sv",
      "tb/cck_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=reset",
      "+test=config",
      "+test=trace",
      "+test=storm",
      "+test=wrap",
      "+test=window",
      "+test=seen",
      "+test=lines",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cck_model_pkg.sv",
  "macros": [
    "cck_bank",
    "cck_ingress",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cck_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
