# ----------------------------------------------------------------------------
# cts.tcl: clock tree and repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage detail_place {slow fast}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ============================================================================
# Tree
# ============================================================================

# The SRAM clock pins stay on the clock net while the tree is built. Every
# register of the bank sits behind a stage clock gate, so no register tree
# is ungated, and the builder balances the SRAM branch against the gated
# branches to within the skew limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ============================================================================
# Repair
# ============================================================================

# Port budgets count from the mean arrival once the tree is built
# Spare flops are free while the tree is built, since the builder stops on
# a register that it may not touch, and are held at their size from here on
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $results/reports/cts_latency.txt
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -corner fast -digits 1 > $results/reports/cts_hold.txt
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
save_stage cts 1
