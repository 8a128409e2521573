# ----------------------------------------------------------------------------
# settings_8k.tcl: release 4.0 (8K slots), both revisions
# ----------------------------------------------------------------------------

# ============================================================================
# Spare cells
# ============================================================================

# The strips are about 192 um tall in place of 148 um. Eight rows of
# clusters keep half a pitch each way in the spine (12.0 and 12.5 um) within
# release 2.0's distance of 25 um to any register. The channel halves are a
# bank wide, 137 um, so they take five columns each. Nine rows in the east
# strip put one row between the tag stacks, where the lookup port registers
# stand.
set spare_grid {
  west          {0.25 0.75}                                 8
  spine         {0.25 0.75}                                 8
  channel_west  {0.1 0.3 0.5 0.7 0.9}                       1
  channel_east  {0.1 0.3 0.5 0.7 0.9}                       1
  east          {0.15 0.6 0.9}                              9
  north         {0.042 0.125 0.208 0.292 0.375 0.458 0.542 0.625 0.708 0.792 0.875 0.958} 1
}

# The two east columns fall on the tag SRAMs except between the stacks, and
# revision A's third column stands in the strip that it adds
set spare_plan_clusters [dict create west 16 spine 16 channel 10 \
  east [expr {$revision eq "a" ? 19 : 11}] north 12]
set spare_plan_distance 25.0

# ============================================================================
# Floorplan and grid
# ============================================================================

# Pins keep clear of the straps as the grid draws them, so every VSS strap
# reaches the bottom row's rail under the rename pins and no row is cut
set strap_keepout_centred 1

# ============================================================================
# Scan
# ============================================================================

# The divider's output is a clock. A segment that ends on it makes it drive
# the long hop to the next bank's lockup latch, which cost release 2.0's
# revision B 92 ps of axi_clk insertion, so no segment ends there.
lappend scan_no_end u_clock_reset/u_divider/*

# ============================================================================
# Placement
# ============================================================================

# Repair works to a margin, as in release 2.0
set setup_margin 40
