# ----------------------------------------------------------------------------
# global_place.tcl: timing and routability driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_placement -timing_driven -routability_driven -density $place_density

report_stage global_place
save_stage global_place
