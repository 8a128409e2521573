# ------------------------------------------------------------------
# moc_bank_1g.limits.toml: 1 GHz grade way-bank partition limits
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
macro_mw.fakeram7_128x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Outline of release 2.0, 102.924 x 63.720 um
[[goal]]
figure = "die_area_um2"
max    = 6650

[[goal]]
figure = "die_width_um"
min    = 102.919
max    = 102.929

[[goal]]
figure = "die_height_um"
min    = 63.715
max    = 63.725
