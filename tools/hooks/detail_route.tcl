# ----------------------------------------------------------------------------
# detail_route.tcl: repair on extracted wires after detailed routing
# ----------------------------------------------------------------------------

# A level may ask for setup slack in hand; the default is none
set setup_margin 0
if {[info exists ::post_route_setup_margin]} {
  set setup_margin $::post_route_setup_margin
}

repair_routed_timing -setup_margin $setup_margin -hold_margin $::post_route_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
