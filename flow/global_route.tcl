# ----------------------------------------------------------------------------
# global_route.tcl: global routes and repair on their wires
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage cts {slow fast}

set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $results/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage global_route_first

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
