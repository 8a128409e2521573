# ------------------------------------------------------------------
# moc_bank_8k.limits.toml: 8K-slot way-bank partition sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 40000

# Static drop, the partition's share of 3%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Slot macro power
[power]
macro_mw.fakeram_256x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]
