# ----------------------------------------------------------------------------
# detail_route.tcl: repair on extracted wires after detailed routing
# ----------------------------------------------------------------------------

repair_routed_timing -hold_margin $::post_route_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
