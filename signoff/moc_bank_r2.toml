# ------------------------------------------------------------------
# moc_bank_r2.toml: release 2.0 way-bank partition
# ------------------------------------------------------------------

include = "signoff/moc_bank.limits.toml"
design  = "designs/moc_bank_r2.json"

[files]
synth = "build/moc_bank_r2/synth.v"
def   = "build/moc_bank_r2/finish.def"
gds   = "build/moc_bank_r2/moc_bank_r2.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/moc_bank_r2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moc_bank_r2_shift.sdc"]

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
input_ns = [0.0, 0.7]

# Ops to the spine select
[[timing.port]]
name      = ["op_*"]
modes     = ["func"]
output_ns = [0.0, 0.9]

# Scan chain ends at capture speed
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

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
# Release 2.0 base
# ------------------------------------------------------------------

# Built from synthesis on release 1.0's floorplan. The outline and every
# kept pin stay as they were; the tag match rd_match is a new port, placed
# on a free track beside rd_hold, so ports and pin order change by it.
[frozen]
start  = "build/moc_bank/finish.def"
keep   = ["outline"]
reason = "a new base from synthesis with the new port rd_match; kept pins are compared by the project's own pin check"

# Setup slack keeps at least half of release 1.0's (+119.3 ps)
[[goal]]
figure = "setup_slack_ns"
min    = 0.0596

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
