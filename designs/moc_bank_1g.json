{
  "top": "moc_bank",
  "files": [
    "build/g1/src/rtl/moc_pkg.sv",
    "build/g1/src/rtl/moc_clock_gate.sv",
    "build/g1/src/rtl/moc_sram.sv",
    "build/g1/src/rtl/moc_unpack.sv",
    "build/g1/src/rtl/moc_bank.sv"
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
    "top": "moc_bank_tb",
    "files": [
      "build/g1/src/model/moc_ref_pkg.sv",
      "build/g1/src/tb/moc_bank_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hold +seed=3",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moc_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g1.mk",
    "sdc": [
      "constraints/moc_bank_1g_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
