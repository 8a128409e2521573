{
  "top": "moc_bank",
  "files": [
    "rtl/moc_pkg.sv",
    "rtl/moc_clock_gate.sv",
    "rtl/moc_sram.sv",
    "rtl/moc_unpack.sv",
    "rtl/moc_bank.sv"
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
    "top": "kunzite_moc_tb",
    "files": [
      "rtl/moc_sync.sv",
      "rtl/moc_divider.sv",
      "rtl/moc_clock_mux.sv",
      "rtl/moc_clock_reset.sv",
      "rtl/moc_csr.sv",
      "rtl/moc_fill_pair_select.sv",
      "rtl/moc_fill_hint.sv",
      "rtl/moc_fill_compact.sv",
      "rtl/moc_fill.sv",
      "rtl/moc_lookup.sv",
      "rtl/moc_select.sv",
      "rtl/kunzite_moc.sv",
      "model/moc_ref_pkg.sv",
      "tb/moc_tb_pkg.sv",
      "tb/kunzite_moc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fusion",
      "+test=split",
      "+test=invalidate",
      "+test=collide",
      "+test=axi +seed=1",
      "+test=axi +seed=2",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moc_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moc_bank/config.mk",
    "sdc": [
      "constraints/moc_bank_func.sdc"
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
