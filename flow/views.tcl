# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(FLOW_CORNER)

read_libraries $corner
read_db $results/finish.odb
read_spef $results/finish.spef

# The views leave out the drivers of the ports, which the model would
# otherwise count into every arc; the top gives its own drivers
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $results/views_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_wire_values

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
