# ----------------------------------------------------------------------------
# settings_a_1g.tcl: 1 GHz speed grade, revision A
# ----------------------------------------------------------------------------

# Release 2.0's floorplan, grid, pins, spare clusters and clock structure are
# the start
source [file join [file dirname [info script]] settings_a_r2.tcl]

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

# Sign-off reads setup about 5 ps below the router's extraction, and the
# grade keeps 20 ps at sign-off, so the repair after routing aims at 25 ps.
# Its worst path was a scan input padded for hold far beyond its need.
set post_route_setup_margin 25
