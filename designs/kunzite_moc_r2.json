{
  "top": "kunzite_moc",
  "files": [
    "build/r2/src/rtl/moc_pkg.sv",
    "build/r2/src/rtl/moc_clock_gate.sv",
    "build/r2/src/rtl/moc_sram.sv",
    "build/r2/src/rtl/moc_sync.sv",
    "build/r2/src/rtl/moc_divider.sv",
    "build/r2/src/rtl/moc_clock_mux.sv",
    "build/r2/src/rtl/moc_clock_reset.sv",
    "build/r2/src/rtl/moc_csr.sv",
    "build/r2/src/rtl/moc_fill_pair_select.sv",
    "build/r2/src/rtl/moc_fill_hint.sv",
    "build/r2/src/rtl/moc_fill_compact.sv",
    "build/r2/src/rtl/moc_fill.sv",
    "build/r2/src/rtl/moc_lookup.sv",
    "build/r2/src/rtl/moc_unpack.sv",
    "build/r2/src/rtl/moc_bank.sv",
    "build/r2/src/rtl/moc_select.sv",
    "build/r2/src/rtl/kunzite_moc.sv"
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
      "build/r2/src/model/moc_ref_pkg.sv",
      "build/r2/src/tb/moc_tb_pkg.sv",
      "build/r2/src/tb/kunzite_moc_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fusion +then=move_elim",
      "+test=split +then=fuse_window",
      "+test=invalidate +then=hints_off",
      "+test=collide +then=enable_hold",
      "+test=axi +seed=1 +then=shift",
      "+test=axi +seed=2 +then=move_elim",
      "+test=reset_alone +then=reset_entry",
      "+test=reset_together +then=hints_off",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r2/src/model/moc_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "moc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kunzite_moc/config.mk",
    "sdc": [
      "constraints/kunzite_moc_r2_func.sdc"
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
