# ----------------------------------------------------------------------------
# tapcell.tcl: row cuts around the SRAMs, taps and end caps
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage floorplan

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

save_stage tapcell
