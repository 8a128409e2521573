# ----------------------------------------------------------------------------
# settings_b_1g.tcl: 1 GHz speed grade, revision B
# ----------------------------------------------------------------------------

# Release 2.0's floorplan, grid, pins, spare clusters and clock structure are
# the start
source [file join [file dirname [info script]] settings_b_r2.tcl]

# ============================================================================
# Clock
# ============================================================================

# The AXI clock divider takes its clock from the root buffer beside the clk
# pin, not from a leaf of the register tree, so that axi_clk reaches its
# registers about 350 ps earlier and the paths between the two clocks lose
# less of the shorter period to the skew between them. The lockup latch
# after the divider in its scan chain closes on the same early edge.
set clock_root_sinks {u_clock_reset/u_divider/q$_DFF_P_ scan_lockup_early_*}
set clock_root_port  clk

# ============================================================================
# Scan
# ============================================================================

# The divider's output is a clock. A segment that ends on it makes it drive
# the long hop to the next bank's lockup latch, which slowed its clock to
# output by 55 ps in release 2.0's revision B, so no segment ends there.
lappend scan_no_end u_clock_reset/u_divider/*

# Clocked from the root, the divider launches its scan bit about 270 ps
# before the next flop of its chain is clocked, and its output, a clock net,
# takes no hold buffer, so it hands the bit on through a latch beside it,
# which opens half a cycle later
set scan_lockup_after {u_clock_reset/u_divider/*}

# ============================================================================
# Routing
# ============================================================================

# The grade keeps 20 ps of setup at sign-off, and the repair after routing
# aimed at none; its worst path, a scan input padded for hold, was left at
# +11.9 ps. As in revision A, that repair aims at 25 ps.
set post_route_setup_margin 25
