# ------------------------------------------------------------------
# kunzite_moc_b_8k.toml: release 4.0 (8K-slot) top, revision B
# ------------------------------------------------------------------

include = "signoff/kunzite_moc_b_8k.limits.toml"
design  = "designs/kunzite_moc_8k.json"
patience = 3

[files]
synth = "build/kunzite_moc_b_8k/synth.v"
def   = "build/kunzite_moc_b_8k/finish.def"
gds   = "build/kunzite_moc_b_8k/kunzite_moc_b_8k.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kunzite_moc_8k_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kunzite_moc_8k_shift.sdc"]

# ------------------------------------------------------------------
# Macros: tag SRAMs and the way-bank partition
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/gated/fakeram_256x64.sv"]

[[macro]]
name = "moc_bank"
lef  = "build/moc_bank_8k/moc_bank_8k.lef"
gds  = "build/moc_bank_8k/moc_bank_8k.gds"
lib  = { slow = "build/moc_bank_8k/moc_bank_8k_slow.lib", typical = "build/moc_bank_8k/moc_bank_8k_typical.lib", fast = "build/moc_bank_8k/moc_bank_8k_fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# ------------------------------------------------------------------
# Scan ports in functional mode, and every port while shifting
# ------------------------------------------------------------------

# The specification budgets the scan ports in shift only; in functional
# mode they are held to half the period, as at the partition
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# The specification budgets the ports in func only; while shifting every
# port is held to half the 10 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------
# Scan lockup latches
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the partition boundaries of the scan chains"

# ------------------------------------------------------------------
# Supply feeds
# ------------------------------------------------------------------

# FEEDS

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# The twelve sideband bits of each decoded instruction are not kept, as
# the specification's instruction format states
[[allow]]
what   = "unread_input"
names  = [
  "fill_insn[0]", "fill_insn[1]", "fill_insn[2]", "fill_insn[3]", "fill_insn[4]", "fill_insn[5]", "fill_insn[6]", "fill_insn[7]",
  "fill_insn[8]", "fill_insn[9]", "fill_insn[10]", "fill_insn[11]", "fill_insn[72]", "fill_insn[73]", "fill_insn[74]", "fill_insn[75]",
  "fill_insn[76]", "fill_insn[77]", "fill_insn[78]", "fill_insn[79]", "fill_insn[80]", "fill_insn[81]", "fill_insn[82]", "fill_insn[83]",
  "fill_insn[144]", "fill_insn[145]", "fill_insn[146]", "fill_insn[147]", "fill_insn[148]", "fill_insn[149]", "fill_insn[150]", "fill_insn[151]",
  "fill_insn[152]", "fill_insn[153]", "fill_insn[154]", "fill_insn[155]", "fill_insn[216]", "fill_insn[217]", "fill_insn[218]", "fill_insn[219]",
  "fill_insn[220]", "fill_insn[221]", "fill_insn[222]", "fill_insn[223]", "fill_insn[224]", "fill_insn[225]", "fill_insn[226]", "fill_insn[227]",
  "fill_insn[288]", "fill_insn[289]", "fill_insn[290]", "fill_insn[291]", "fill_insn[292]", "fill_insn[293]", "fill_insn[294]", "fill_insn[295]",
  "fill_insn[296]", "fill_insn[297]", "fill_insn[298]", "fill_insn[299]", "fill_insn[360]", "fill_insn[361]", "fill_insn[362]", "fill_insn[363]",
  "fill_insn[364]", "fill_insn[365]", "fill_insn[366]", "fill_insn[367]", "fill_insn[368]", "fill_insn[369]", "fill_insn[370]", "fill_insn[371]",
  "fill_insn[432]", "fill_insn[433]", "fill_insn[434]", "fill_insn[435]", "fill_insn[436]", "fill_insn[437]", "fill_insn[438]", "fill_insn[439]",
  "fill_insn[440]", "fill_insn[441]", "fill_insn[442]", "fill_insn[443]", "fill_insn[504]", "fill_insn[505]", "fill_insn[506]", "fill_insn[507]",
  "fill_insn[508]", "fill_insn[509]", "fill_insn[510]", "fill_insn[511]", "fill_insn[512]", "fill_insn[513]", "fill_insn[514]", "fill_insn[515]"
]
reason = "decoder sideband bits that the cache does not keep"

[[allow]]
what   = "unread_input"
names  = ["split_way", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "a split report clears every way of its set, so its way is not needed; registers are word addressed"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with an OKAY response"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_rst_sync.stage"]
modes  = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_clock_reset.u_axi_rst_sync.stage"]
modes  = ["func"]
reason = "asynchronous AXI reset into its two-stage synchronizer"

# ------------------------------------------------------------------
# Release 4.0 goals
# ------------------------------------------------------------------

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

# Outline, recorded until it is locked after this release
[[goal]]
figure = "die_width_um"

[[goal]]
figure = "die_height_um"
