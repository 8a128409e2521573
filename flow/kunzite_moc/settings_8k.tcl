# ----------------------------------------------------------------------------
# settings_8k.tcl: release 4.0 (8K slots), both revisions
# ----------------------------------------------------------------------------

# ============================================================================
# Spare cells
# ============================================================================

# The strips are about 192 um tall in place of 148 um. Eight rows of
# clusters keep half a pitch each way in the spine (12.0 and 12.5 um) within
# release 2.0's distance of 25 um to any register.
set spare_grid {
  west          {0.25 0.75}                                 8
  spine         {0.25 0.75}                                 8
  channel_west  {0.125 0.375 0.625 0.875}                   1
  channel_east  {0.125 0.375 0.625 0.875}                   1
  east          {0.15 0.6 0.9}                              8
  north         {0.042 0.125 0.208 0.292 0.375 0.458 0.542 0.625 0.708 0.792 0.875 0.958} 1
}

# The tag SRAMs take both columns over them in revision B, so its east strip
# holds the column beside the banks only; revision A adds a column in the
# strip that it adds
set spare_plan_clusters [dict create west 16 spine 16 channel 8 \
  east [expr {$revision eq "a" ? 16 : 8}] north 12]
set spare_plan_distance 25.0

# ============================================================================
# Placement
# ============================================================================

# Repair works to a margin, as in release 2.0
set setup_margin 40
