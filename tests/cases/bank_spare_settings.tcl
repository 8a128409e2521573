# ----------------------------------------------------------------------------
# bank_spare_settings.tcl: settings of the generated bank spare layouts
# ----------------------------------------------------------------------------

set utilization   0.52
set halo_x        1.08
set halo_y        0.54
set sram_orient   {MY R180}
set signal_layers M2-M6
set scan_chains   8

set spare_mix {
  flop   SDFHx2_ASAP7_75t_R
  and2_0 AND2x2_ASAP7_75t_R
  and2_1 AND2x2_ASAP7_75t_R
  inv    INVx2_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Tighter than the bank's 25 um, so that the west end of the north band
# lies beyond it
set spare_plan_clusters [dict create column 8 north 4]
set spare_plan_distance 15.0
