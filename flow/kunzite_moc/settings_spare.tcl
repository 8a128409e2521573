# ----------------------------------------------------------------------------
# settings_spare.tcl: release 1.2 spare cells, both revisions
# ----------------------------------------------------------------------------

# ============================================================================
# Cluster mix
# ============================================================================

# Cells of one cluster, with the name each takes in it. The flop, its
# next-state gates, the read-back term, the register gates and the delay
# cell are those of release 1.1's change; the rest are the usual gating,
# inversion and selection fixes. The kit has no two-input mux, so AO22
# with an inverter serves for selection.
set spare_mix {
  flop    SDFHx2_ASAP7_75t_R
  ao32    AO32x2_ASAP7_75t_R
  ao31    AO31x2_ASAP7_75t_R
  and2_0  AND2x4_ASAP7_75t_SL
  and2_1  AND2x4_ASAP7_75t_SL
  and2_2  AND2x4_ASAP7_75t_SL
  and2_3  AND2x4_ASAP7_75t_SL
  delay   HB1xp67_ASAP7_75t_R
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  select  AO22x2_ASAP7_75t_R
  buf     BUFx4_ASAP7_75t_R
}

# Every input of a cluster is held low by its own tie cell, so the flop's
# clock and scan enable are inactive
set spare_tie_cell TIELOx1_ASAP7_75t_R

# ============================================================================
# Cluster places
# ============================================================================

# Each region gets a grid of clusters: the columns as fractions of its
# width, and the number of rows over its height. A grid point inside a
# macro gets no cluster. The centre channel is split by the spine into a
# west and an east part, and the east strip's columns stand in the plain
# channel beside the banks, over the tag SRAM column and east of it.
set spare_grid {
  west          {0.25 0.75}                                 6
  spine         {0.25 0.75}                                 6
  channel_west  {0.125 0.375 0.625 0.875}                   1
  channel_east  {0.125 0.375 0.625 0.875}                   1
  east          {0.15 0.6 0.9}                              6
  north         {0.042 0.125 0.208 0.292 0.375 0.458 0.542 0.625 0.708 0.792 0.875 0.958} 1
}

# A cluster's cells take free sites within this distance of its point, in um
set spare_max_displacement 6

# ============================================================================
# Plan figures
# ============================================================================

# Clusters each region must hold, and the farthest that any register of the
# top may stand from a complete cluster, in um of Manhattan distance. Half a
# cluster pitch each way in the spine (12.5 and 12.3 um) sets the distance.
# The east strip of revision A holds a third column of clusters, beside the
# tag SRAMs, where revision B has none.
set spare_plan_clusters [dict create west 12 spine 12 channel 8 \
  east [expr {$revision eq "a" ? 14 : 10}] north 12]
set spare_plan_distance 25.0
