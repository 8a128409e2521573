# ------------------------------------------------------------------
# moc_bank_1g.toml: 1 GHz speed grade way-bank partition (release 3.0)
# ------------------------------------------------------------------

include = "signoff/moc_bank_1g.limits.toml"
design  = "designs/moc_bank_1g.json"

[files]
synth = "build/moc_bank_1g/synth.v"
def   = "build/moc_bank_1g/finish.def"
gds   = "build/moc_bank_1g/moc_bank_1g.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/moc_bank_1g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moc_bank_1g_shift.sdc"]

# ------------------------------------------------------------------
# Slot SRAM
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/gated/sram_rule_pkg.sv", "sim/gated/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# ------------------------------------------------------------------
# Port budgets, derived from the top's floorplan
# ------------------------------------------------------------------

# Read index, hold, tag match and line write from the top's registers
[[timing.port]]
name     = ["rd_*", "wr_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.56]

# Ops to the spine select
[[timing.port]]
name      = ["op_*"]
modes     = ["func"]
output_ns = [0.0, 0.72]

# Scan chain ends at capture speed
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port while shifting, at half the shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load as at the top
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------
# 1 GHz grade
# ------------------------------------------------------------------

# Built from synthesis at 1.0 ns on release 2.0's floorplan. The outline
# stays; the pins it keeps are compared by the project's own pin check.
[frozen]
start  = "build/moc_bank_r2/finish.def"
keep   = ["outline"]
reason = "a new base from synthesis at the grade's period; kept pins are compared by the project's own pin check"

# Setup slack at SS of at least +20 ps, room for a later metal ECO
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

# Power and its breakdown, recorded
[[goal]]
figure = "power_mw"

[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

# Hold at FF in both modes, recorded
[[goal]]
figure = "hold_slack_func_FF_ns"

[[goal]]
figure = "hold_slack_shift_FF_ns"
