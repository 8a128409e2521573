# ----------------------------------------------------------------------------
# settings_8k.tcl: way bank layout settings, release 4.0 (8K slots)
# ----------------------------------------------------------------------------

# Release 2.0's cells, pins, grid, spare mix and clock structure are the start
source [file join [file dirname [info script]] settings_r2.tcl]

# ============================================================================
# Floorplan
# ============================================================================

# The derivative has an outline of its own, from its cells at the starting
# utilization, so release 1.0's frozen outline does not apply
unset frozen_die

# The eight 256 x 64 SRAMs (16.72 x 42.0 um) stand in four pairs as in
# release 2.0. The unpack columns are widened from 9 um to 17 um, which sets
# the bank about 1.55 times as wide as deep at 52% and the top at about two
# to one (Specification, section 21). A column of 17 um is more than a plain
# channel, so it is a placed region for the unpack logic, the op registers
# and the line registers of its pair.
set column_width   17.0

# ============================================================================
# Spare cells
# ============================================================================

# Half an SRAM's height (21.0 um) plus half a column (8.5 um) bounds the
# distance to a register in a column, and an eighth of the width (16.9 um)
# plus half the band's depth in the north band
set spare_plan_distance 30.0
