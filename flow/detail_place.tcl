# ----------------------------------------------------------------------------
# detail_place.tcl: port buffers, repair and legal placement
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
estimate_parasitics -placement
report_stage scan_stitch

# ============================================================================
# Repair
# ============================================================================

buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
save_stage detail_place 1
