# ----------------------------------------------------------------------------
# detail_route.tcl: detailed routes on M2 to M6
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage global_route {slow fast}

set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc $results/reports/detail_route_drc.rpt \
  -verbose 1
check_antennas -report_file $results/reports/detail_route_antennas.rpt

# Extraction drops the router's patches, so the database is written first
save_stage detail_route

# ============================================================================
# Repair on extracted wires
# ============================================================================

# The hook repairs what fails and routes its changes; only then is the
# database written again
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
annotate_extracted detail_route {slow fast}
report_stage detail_route
run_hook detail_route
if {[llength [$block getInsts]] != $cells} {
  report_stage detail_route_repaired
  save_stage detail_route
}
