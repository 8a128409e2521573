{
  "top": "moc_bank",
  "files": [
    "build/r2/src/rtl/moc_pkg.sv",
    "build/r2/src/rtl/moc_clock_gate.sv",
    "build/r2/src/rtl/moc_sram.sv",
    "build/r2/src/rtl/moc_unpack.sv",
    "build/r2/src/rtl/moc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/r2/src/model/moc_ref_pkg.sv",
      "build/r2/src/tb/moc_bank_tb.sv"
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
    "config": "flow/r2.mk",
    "sdc": [
      "constraints/moc_bank_r2_func.sdc"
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
