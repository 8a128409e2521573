{
  "top": "kunzite_moc",
  "files": [
    "rtl/moc_pkg.sv",
    "rtl/moc_clock_gate.sv",
    "rtl/moc_sram.sv",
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
    "rtl/moc_unpack.sv",
    "rtl/moc_bank.sv",
    "rtl/moc_select.sv",
    "rtl/kunzite_moc.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kunzite_moc_tb",
    "files": [
      "model/moc_ref_pkg.sv",
      "tb/moc_tb_pkg.sv",
      "tb/kunzite_moc_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fusion",
      "+test=split +then=fuse_window",
      "+test=invalidate",
      "+test=collide +then=enable_hold",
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
    "fakeram7_128x64",
    "moc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kunzite_moc/config.mk",
    "sdc": [
      "constraints/kunzite_moc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
