{
  "top": "cck_bank",
  "files": [
    "rtl/cck_pkg.sv",
    "rtl/cck_clock_gate.sv",
    "rtl/cck_vector_ram.sv",
    "rtl/cck_bank_lines.sv",
    "rtl/cck_bank_judge.sv",
    "rtl/cck_bank.sv"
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
      "rtl/cck_trace_ram.sv",
      "rtl/cck_ingress_check.sv",
      "rtl/cck_ingress_seen.sv",
      "rtl/cck_ingress_trace.sv",
      "rtl/cck_ingress.sv",
      "rtl/cck_top_control.sv",
      "rtl/cck_top_record.sv",
      "rtl/cck_top.sv",
      "model/cck_model_pkg.sv",
      "tb/cck_tb_pkg.sv",
      "tb/cck_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 120,
    "instance": "dut.u_bank0",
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
      "+test=epochs",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cck_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cck_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
