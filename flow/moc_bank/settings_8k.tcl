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
# release 2.0. Columns of about 17.6 um make the bank as wide as it can be
# with the pairs' height still setting no more than the 52% core, which
# brings the top closest to two to one. A column that wide is a placed
# region for the unpack logic, the op registers and the line registers of
# its pair.
#
# The width must also come to 2 sites modulo 4 (137.268 um here), as release
# 2.0's does, or the north pins of the banks mirrored east of the spine fall
# off the M5 tracks.
set column_width   17.59

# ============================================================================
# Spare cells
# ============================================================================

# The SRAM pairs are 84 um deep and the band north of them only a micron,
# too shallow for a cluster, so the columns take all sixteen clusters, four
# in each. An eighth of a pair's depth (10.5 um) plus half a column (8.8 um)
# bounds the distance to a register in a column, and the band's registers
# stand at the column tops, within reach of each column's top cluster.
set spare_grid {
  column {0.5}                    4
}
set spare_plan_clusters [dict create column 16]
set spare_plan_distance 25.0
