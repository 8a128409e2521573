# ------------------------------------------------------------------
# kunzite_moc_a_8k.toml: release 4.0 (8K-slot) top, revision A
# ------------------------------------------------------------------

include = "signoff/kunzite_moc_a_8k.limits.toml"
design  = "designs/kunzite_moc_8k.json"
patience = 3

[files]
synth = "build/kunzite_moc_a_8k/synth.v"
def   = "build/kunzite_moc_a_8k/finish.def"
gds   = "build/kunzite_moc_a_8k/kunzite_moc_a_8k.gds"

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
model = ["sim/gated/sram_rule_pkg.sv", "sim/gated/fakeram_256x64.sv"]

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

# The scan enable gates the chain ends, so it changes at most 2.5 ns after
# a clk edge while shifting, and the chain ends still meet their 5 ns
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]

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

# Each pad of the specification's feed array is given as points 2 um apart
# along 16 um of the M9 strap of its net. The banks' current is each bank's
# own sign-off power, drawn at its M6 supply pins. The sources below are
# generated from the outline by flow/feed_sources.py.
[power]
sources.VDD = [
  ["M9", 42.5, 13], ["M9", 42.5, 15], ["M9", 42.5, 17], ["M9", 42.5, 19], ["M9", 42.5, 21], ["M9", 42.5, 23], ["M9", 42.5, 25], ["M9", 42.5, 27],
  ["M9", 42.5, 63], ["M9", 42.5, 65], ["M9", 42.5, 67], ["M9", 42.5, 69], ["M9", 42.5, 71], ["M9", 42.5, 73], ["M9", 42.5, 75], ["M9", 42.5, 77],
  ["M9", 42.5, 113], ["M9", 42.5, 115], ["M9", 42.5, 117], ["M9", 42.5, 119], ["M9", 42.5, 121], ["M9", 42.5, 123], ["M9", 42.5, 125], ["M9", 42.5, 127],
  ["M9", 42.5, 163], ["M9", 42.5, 165], ["M9", 42.5, 167], ["M9", 42.5, 169], ["M9", 42.5, 171], ["M9", 42.5, 173], ["M9", 42.5, 175], ["M9", 42.5, 177],
  ["M9", 92.5, 13], ["M9", 92.5, 15], ["M9", 92.5, 17], ["M9", 92.5, 19], ["M9", 92.5, 21], ["M9", 92.5, 23], ["M9", 92.5, 25], ["M9", 92.5, 27],
  ["M9", 92.5, 63], ["M9", 92.5, 65], ["M9", 92.5, 67], ["M9", 92.5, 69], ["M9", 92.5, 71], ["M9", 92.5, 73], ["M9", 92.5, 75], ["M9", 92.5, 77],
  ["M9", 92.5, 113], ["M9", 92.5, 115], ["M9", 92.5, 117], ["M9", 92.5, 119], ["M9", 92.5, 121], ["M9", 92.5, 123], ["M9", 92.5, 125], ["M9", 92.5, 127],
  ["M9", 92.5, 163], ["M9", 92.5, 165], ["M9", 92.5, 167], ["M9", 92.5, 169], ["M9", 92.5, 171], ["M9", 92.5, 173], ["M9", 92.5, 175], ["M9", 92.5, 177],
  ["M9", 142.5, 13], ["M9", 142.5, 15], ["M9", 142.5, 17], ["M9", 142.5, 19], ["M9", 142.5, 21], ["M9", 142.5, 23], ["M9", 142.5, 25], ["M9", 142.5, 27],
  ["M9", 142.5, 63], ["M9", 142.5, 65], ["M9", 142.5, 67], ["M9", 142.5, 69], ["M9", 142.5, 71], ["M9", 142.5, 73], ["M9", 142.5, 75], ["M9", 142.5, 77],
  ["M9", 142.5, 113], ["M9", 142.5, 115], ["M9", 142.5, 117], ["M9", 142.5, 119], ["M9", 142.5, 121], ["M9", 142.5, 123], ["M9", 142.5, 125], ["M9", 142.5, 127],
  ["M9", 142.5, 163], ["M9", 142.5, 165], ["M9", 142.5, 167], ["M9", 142.5, 169], ["M9", 142.5, 171], ["M9", 142.5, 173], ["M9", 142.5, 175], ["M9", 142.5, 177],
  ["M9", 192.5, 13], ["M9", 192.5, 15], ["M9", 192.5, 17], ["M9", 192.5, 19], ["M9", 192.5, 21], ["M9", 192.5, 23], ["M9", 192.5, 25], ["M9", 192.5, 27],
  ["M9", 192.5, 63], ["M9", 192.5, 65], ["M9", 192.5, 67], ["M9", 192.5, 69], ["M9", 192.5, 71], ["M9", 192.5, 73], ["M9", 192.5, 75], ["M9", 192.5, 77],
  ["M9", 192.5, 113], ["M9", 192.5, 115], ["M9", 192.5, 117], ["M9", 192.5, 119], ["M9", 192.5, 121], ["M9", 192.5, 123], ["M9", 192.5, 125], ["M9", 192.5, 127],
  ["M9", 192.5, 163], ["M9", 192.5, 165], ["M9", 192.5, 167], ["M9", 192.5, 169], ["M9", 192.5, 171], ["M9", 192.5, 173], ["M9", 192.5, 175], ["M9", 192.5, 177],
  ["M9", 242.5, 13], ["M9", 242.5, 15], ["M9", 242.5, 17], ["M9", 242.5, 19], ["M9", 242.5, 21], ["M9", 242.5, 23], ["M9", 242.5, 25], ["M9", 242.5, 27],
  ["M9", 242.5, 63], ["M9", 242.5, 65], ["M9", 242.5, 67], ["M9", 242.5, 69], ["M9", 242.5, 71], ["M9", 242.5, 73], ["M9", 242.5, 75], ["M9", 242.5, 77],
  ["M9", 242.5, 113], ["M9", 242.5, 115], ["M9", 242.5, 117], ["M9", 242.5, 119], ["M9", 242.5, 121], ["M9", 242.5, 123], ["M9", 242.5, 125], ["M9", 242.5, 127],
  ["M9", 242.5, 163], ["M9", 242.5, 165], ["M9", 242.5, 167], ["M9", 242.5, 169], ["M9", 242.5, 171], ["M9", 242.5, 173], ["M9", 242.5, 175], ["M9", 242.5, 177],
  ["M9", 292.5, 13], ["M9", 292.5, 15], ["M9", 292.5, 17], ["M9", 292.5, 19], ["M9", 292.5, 21], ["M9", 292.5, 23], ["M9", 292.5, 25], ["M9", 292.5, 27],
  ["M9", 292.5, 63], ["M9", 292.5, 65], ["M9", 292.5, 67], ["M9", 292.5, 69], ["M9", 292.5, 71], ["M9", 292.5, 73], ["M9", 292.5, 75], ["M9", 292.5, 77],
  ["M9", 292.5, 113], ["M9", 292.5, 115], ["M9", 292.5, 117], ["M9", 292.5, 119], ["M9", 292.5, 121], ["M9", 292.5, 123], ["M9", 292.5, 125], ["M9", 292.5, 127],
  ["M9", 292.5, 163], ["M9", 292.5, 165], ["M9", 292.5, 167], ["M9", 292.5, 169], ["M9", 292.5, 171], ["M9", 292.5, 173], ["M9", 292.5, 175], ["M9", 292.5, 177],
  ["M9", 342.5, 13], ["M9", 342.5, 15], ["M9", 342.5, 17], ["M9", 342.5, 19], ["M9", 342.5, 21], ["M9", 342.5, 23], ["M9", 342.5, 25], ["M9", 342.5, 27],
  ["M9", 342.5, 63], ["M9", 342.5, 65], ["M9", 342.5, 67], ["M9", 342.5, 69], ["M9", 342.5, 71], ["M9", 342.5, 73], ["M9", 342.5, 75], ["M9", 342.5, 77],
  ["M9", 342.5, 113], ["M9", 342.5, 115], ["M9", 342.5, 117], ["M9", 342.5, 119], ["M9", 342.5, 121], ["M9", 342.5, 123], ["M9", 342.5, 125], ["M9", 342.5, 127],
  ["M9", 342.5, 163], ["M9", 342.5, 165], ["M9", 342.5, 167], ["M9", 342.5, 169], ["M9", 342.5, 171], ["M9", 342.5, 173], ["M9", 342.5, 175], ["M9", 342.5, 177],
]
sources.VSS = [
  ["M9", 45.625, 13], ["M9", 45.625, 15], ["M9", 45.625, 17], ["M9", 45.625, 19], ["M9", 45.625, 21], ["M9", 45.625, 23], ["M9", 45.625, 25], ["M9", 45.625, 27],
  ["M9", 45.625, 63], ["M9", 45.625, 65], ["M9", 45.625, 67], ["M9", 45.625, 69], ["M9", 45.625, 71], ["M9", 45.625, 73], ["M9", 45.625, 75], ["M9", 45.625, 77],
  ["M9", 45.625, 113], ["M9", 45.625, 115], ["M9", 45.625, 117], ["M9", 45.625, 119], ["M9", 45.625, 121], ["M9", 45.625, 123], ["M9", 45.625, 125], ["M9", 45.625, 127],
  ["M9", 45.625, 163], ["M9", 45.625, 165], ["M9", 45.625, 167], ["M9", 45.625, 169], ["M9", 45.625, 171], ["M9", 45.625, 173], ["M9", 45.625, 175], ["M9", 45.625, 177],
  ["M9", 95.625, 13], ["M9", 95.625, 15], ["M9", 95.625, 17], ["M9", 95.625, 19], ["M9", 95.625, 21], ["M9", 95.625, 23], ["M9", 95.625, 25], ["M9", 95.625, 27],
  ["M9", 95.625, 63], ["M9", 95.625, 65], ["M9", 95.625, 67], ["M9", 95.625, 69], ["M9", 95.625, 71], ["M9", 95.625, 73], ["M9", 95.625, 75], ["M9", 95.625, 77],
  ["M9", 95.625, 113], ["M9", 95.625, 115], ["M9", 95.625, 117], ["M9", 95.625, 119], ["M9", 95.625, 121], ["M9", 95.625, 123], ["M9", 95.625, 125], ["M9", 95.625, 127],
  ["M9", 95.625, 163], ["M9", 95.625, 165], ["M9", 95.625, 167], ["M9", 95.625, 169], ["M9", 95.625, 171], ["M9", 95.625, 173], ["M9", 95.625, 175], ["M9", 95.625, 177],
  ["M9", 145.625, 13], ["M9", 145.625, 15], ["M9", 145.625, 17], ["M9", 145.625, 19], ["M9", 145.625, 21], ["M9", 145.625, 23], ["M9", 145.625, 25], ["M9", 145.625, 27],
  ["M9", 145.625, 63], ["M9", 145.625, 65], ["M9", 145.625, 67], ["M9", 145.625, 69], ["M9", 145.625, 71], ["M9", 145.625, 73], ["M9", 145.625, 75], ["M9", 145.625, 77],
  ["M9", 145.625, 113], ["M9", 145.625, 115], ["M9", 145.625, 117], ["M9", 145.625, 119], ["M9", 145.625, 121], ["M9", 145.625, 123], ["M9", 145.625, 125], ["M9", 145.625, 127],
  ["M9", 145.625, 163], ["M9", 145.625, 165], ["M9", 145.625, 167], ["M9", 145.625, 169], ["M9", 145.625, 171], ["M9", 145.625, 173], ["M9", 145.625, 175], ["M9", 145.625, 177],
  ["M9", 195.625, 13], ["M9", 195.625, 15], ["M9", 195.625, 17], ["M9", 195.625, 19], ["M9", 195.625, 21], ["M9", 195.625, 23], ["M9", 195.625, 25], ["M9", 195.625, 27],
  ["M9", 195.625, 63], ["M9", 195.625, 65], ["M9", 195.625, 67], ["M9", 195.625, 69], ["M9", 195.625, 71], ["M9", 195.625, 73], ["M9", 195.625, 75], ["M9", 195.625, 77],
  ["M9", 195.625, 113], ["M9", 195.625, 115], ["M9", 195.625, 117], ["M9", 195.625, 119], ["M9", 195.625, 121], ["M9", 195.625, 123], ["M9", 195.625, 125], ["M9", 195.625, 127],
  ["M9", 195.625, 163], ["M9", 195.625, 165], ["M9", 195.625, 167], ["M9", 195.625, 169], ["M9", 195.625, 171], ["M9", 195.625, 173], ["M9", 195.625, 175], ["M9", 195.625, 177],
  ["M9", 245.625, 13], ["M9", 245.625, 15], ["M9", 245.625, 17], ["M9", 245.625, 19], ["M9", 245.625, 21], ["M9", 245.625, 23], ["M9", 245.625, 25], ["M9", 245.625, 27],
  ["M9", 245.625, 63], ["M9", 245.625, 65], ["M9", 245.625, 67], ["M9", 245.625, 69], ["M9", 245.625, 71], ["M9", 245.625, 73], ["M9", 245.625, 75], ["M9", 245.625, 77],
  ["M9", 245.625, 113], ["M9", 245.625, 115], ["M9", 245.625, 117], ["M9", 245.625, 119], ["M9", 245.625, 121], ["M9", 245.625, 123], ["M9", 245.625, 125], ["M9", 245.625, 127],
  ["M9", 245.625, 163], ["M9", 245.625, 165], ["M9", 245.625, 167], ["M9", 245.625, 169], ["M9", 245.625, 171], ["M9", 245.625, 173], ["M9", 245.625, 175], ["M9", 245.625, 177],
  ["M9", 295.625, 13], ["M9", 295.625, 15], ["M9", 295.625, 17], ["M9", 295.625, 19], ["M9", 295.625, 21], ["M9", 295.625, 23], ["M9", 295.625, 25], ["M9", 295.625, 27],
  ["M9", 295.625, 63], ["M9", 295.625, 65], ["M9", 295.625, 67], ["M9", 295.625, 69], ["M9", 295.625, 71], ["M9", 295.625, 73], ["M9", 295.625, 75], ["M9", 295.625, 77],
  ["M9", 295.625, 113], ["M9", 295.625, 115], ["M9", 295.625, 117], ["M9", 295.625, 119], ["M9", 295.625, 121], ["M9", 295.625, 123], ["M9", 295.625, 125], ["M9", 295.625, 127],
  ["M9", 295.625, 163], ["M9", 295.625, 165], ["M9", 295.625, 167], ["M9", 295.625, 169], ["M9", 295.625, 171], ["M9", 295.625, 173], ["M9", 295.625, 175], ["M9", 295.625, 177],
  ["M9", 345.625, 13], ["M9", 345.625, 15], ["M9", 345.625, 17], ["M9", 345.625, 19], ["M9", 345.625, 21], ["M9", 345.625, 23], ["M9", 345.625, 25], ["M9", 345.625, 27],
  ["M9", 345.625, 63], ["M9", 345.625, 65], ["M9", 345.625, 67], ["M9", 345.625, 69], ["M9", 345.625, 71], ["M9", 345.625, 73], ["M9", 345.625, 75], ["M9", 345.625, 77],
  ["M9", 345.625, 113], ["M9", 345.625, 115], ["M9", 345.625, 117], ["M9", 345.625, 119], ["M9", 345.625, 121], ["M9", 345.625, 123], ["M9", 345.625, 125], ["M9", 345.625, 127],
  ["M9", 345.625, 163], ["M9", 345.625, 165], ["M9", 345.625, 167], ["M9", 345.625, 169], ["M9", 345.625, 171], ["M9", 345.625, 173], ["M9", 345.625, 175], ["M9", 345.625, 177],
]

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
modes  = ["func", "shift"]
reason = "asynchronous core reset into its two-stage synchronizer, in the shift mode as well, where scan_en is timed and the synchronizer's input is not held off"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_clock_reset.u_axi_rst_sync.stage"]
modes  = ["func", "shift"]
reason = "asynchronous AXI reset into its two-stage synchronizer, in the shift mode as well, where scan_en is timed and the synchronizer's input is not held off"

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
