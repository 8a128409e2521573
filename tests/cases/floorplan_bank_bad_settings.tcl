# ----------------------------------------------------------------------------
# floorplan_bank_bad_settings.tcl: bank settings off the floorplan
# ----------------------------------------------------------------------------

set utilization   0.60
set halo_x        1.08
set halo_y        0.54
set sram_orient   {MY R180}
set signal_layers M2-M7
set scan_chains   4
