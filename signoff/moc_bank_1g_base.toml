# ------------------------------------------------------------------
# moc_bank_1g_base.toml: release 2.0's routed way bank timed at the 1 GHz grade's constraints
# ------------------------------------------------------------------

include = "signoff/moc_bank_1g.limits.toml"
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
