# ----------------------------------------------------------------------------
# equiv_netlist.tcl: netlist of a stage without its scan outputs
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage $::env(FLOW_STAGE)
open_stage $stage

# The reference has no scan outputs, so the copy for the equivalence check
# loses them too; the chains stay in place behind them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_cell $results/${stage}_equiv.v
