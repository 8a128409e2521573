# ----------------------------------------------------------------------------
# spare_settings.tcl: settings of the generated spare layouts
# ----------------------------------------------------------------------------

set halo_x        1.08
set halo_y        0.54
set signal_layers M2-M7
set scan_chains   8

set spare_mix {
  flop SDFHx2_ASAP7_75t_R
  inv  INVx2_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

set spare_plan_clusters {west 1 spine 1 channel 2 east 1 north 2}
set spare_plan_distance 30.0
