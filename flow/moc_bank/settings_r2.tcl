# ----------------------------------------------------------------------------
# settings_r2.tcl: way bank layout settings, release 2.0 base
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set top_module moc_bank

# ============================================================================
# Floorplan
# ============================================================================

# The outline of release 1.0, since the tops' floorplans are built on it
set frozen_die {102.924 63.720}

# The tag match arrives beside the read hold, with the read controls
set added_pins {rd_match rd_hold}

# ============================================================================
# Spare cells
# ============================================================================

# A bank fix gates, inverts or selects a control or field term, or adds a
# pipeline or hold stage, so the mix is the top's without its wide gates
set spare_mix {
  flop    SDFHx2_ASAP7_75t_R
  select  AO22x2_ASAP7_75t_R
  and2_0  AND2x2_ASAP7_75t_R
  and2_1  AND2x2_ASAP7_75t_R
  or2     OR2x2_ASAP7_75t_R
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  nand2   NAND2x1_ASAP7_75t_R
  nor2    NOR2x1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  buf     BUFx4_ASAP7_75t_R
  delay   HB1xp67_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Two clusters in each unpack column, one beside each SRAM row, and four
# along the band of input registers north of the SRAMs
set spare_grid {
  column {0.5}                    2
  north  {0.125 0.375 0.625 0.875} 1
}
set spare_max_displacement 6

# Half an SRAM's height (10.8 um) plus half a column (4.5 um) bounds the
# distance to a register in a column, and an eighth of the width (12.9 um)
# plus half the band's depth (9.5 um) in the north band
set spare_plan_clusters [dict create column 8 north 4]
set spare_plan_distance 25.0

# ============================================================================
# Placement
# ============================================================================

# The ops leave from a register behind its own clock gate, later than the
# bank's mean clock arrival, so repair works to a margin
set setup_margin 30
