# ------------------------------------------------------------------
# kunzite_moc_b.toml: top sign-off configuration, revision B
# ------------------------------------------------------------------

include = "signoff/kunzite_moc_b.limits.toml"
design  = "designs/kunzite_moc.json"
patience = 3

[files]
synth = "build/kunzite_moc_b/synth.v"
def   = "build/kunzite_moc_b/finish.def"
gds   = "build/kunzite_moc_b/kunzite_moc_b.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kunzite_moc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kunzite_moc_shift.sdc"]

# ------------------------------------------------------------------
# Macros: tag SRAMs and the way-bank partition
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "moc_bank"
lef  = "build/moc_bank/moc_bank.lef"
gds  = "build/moc_bank/moc_bank.gds"
lib  = { slow = "build/moc_bank/moc_bank_slow.lib", typical = "build/moc_bank/moc_bank_typical.lib", fast = "build/moc_bank/moc_bank_fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# ------------------------------------------------------------------
# Port budgets while shifting
# ------------------------------------------------------------------

# The specification budgets the ports in func only; while shifting every
# port is held to half the 10 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
