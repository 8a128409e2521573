# ------------------------------------------------------------------
# kunzite_moc_b_8k.limits.toml: 8K-slot top sign-off limits, revision B
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000

# Static drop, the top's share of 3%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Tag macro power
[power]
macro_mw.fakeram_256x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Fill, west
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Lookup, east
[[timing.port]]
name      = ["lk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.6]

# Rename, south
[[timing.port]]
name      = ["rn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.5]

# Split report, invalidate and clock phase, north
[[timing.port]]
name     = ["split_*", "icinv_*", "axi_phase"]
modes    = ["func"]
input_ns = [0.0, 0.45]

# AXI4-Lite, north
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drive and load
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained rate, eight fused ops per hit
[[goal]]
figure = "bench_hit_ops_per_cycle"
min    = 7.95

# Lookup to rename, six cycles at most
[[goal]]
figure = "bench_lookup_latency_cycles"
max    = 6

# Outline about twice as wide as deep
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.8
max    = 2.2
