# ----------------------------------------------------------------------------
# finish.tcl: fill, extraction and final reports
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage detail_route {slow fast}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish 1
write_verilog -remove_cells $tap_cell $results/finish.v

# ============================================================================
# Extraction and reports
# ============================================================================

annotate_extracted finish {slow fast}
report_stage finish
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -corner fast -digits 1 > $results/reports/finish_hold.txt
report_clock_skew -digits 1 > $results/reports/finish_skew.txt
report_check_types -max_slew -max_capacitance -violators \
  > $results/reports/finish_electrical.txt
