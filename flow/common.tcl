# ----------------------------------------------------------------------------
# common.tcl: kit, settings and stage databases
# ----------------------------------------------------------------------------

set design   $::env(FLOW_DESIGN)
set results  $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set sdc_file $::env(FLOW_SDC)
source $::env(FLOW_SETTINGS)

# ============================================================================
# Kit
# ============================================================================

proc read_lefs {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}

# One corner is read plainly, several each under its own name
proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::env(FLOW_LIBS_[string toupper $corners]) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values of the kit, with M5 for clock wires and values for the two
# supply layers that the kit leaves without resistance
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# Extraction annotates one corner alone, so each corner reads the written
# parasitics. The constraints are read again behind them, as at sign-off,
# since port budgets count from the mean clock arrival of this layout.
proc annotate_extracted {stage corners} {
  set_wire_values
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $::results/$stage.spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
}

# ============================================================================
# Stage databases
# ============================================================================

proc open_stage {stage {corners slow}} {
  read_libraries $corners
  read_db $::results/$stage.odb
  read_sdc $::sdc_file
  set_wire_values
  set_dont_use $::dont_use
}

# The delay cells serve hold repair alone
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

proc save_stage {stage {with_def 0}} {
  write_db $::results/$stage.odb
  if {$with_def} {
    write_def $::results/$stage.def
  }
}

# Hooks hold the router's own commands, which stay apart from these scripts
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook $::env(FLOW_HOOKS)/$stage.tcl
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {stage} {
  set report $::results/reports/$stage.txt
  file mkdir [file dirname $report]
  set text [format "%-12s %s\n%-12s %.1f ps\n%-12s %.1f ps\n%-12s %.1f ps\n%-12s %.1f um2\n" \
    stage     $stage \
    wns       [sta::worst_slack -max] \
    tns       [sta::total_negative_slack -max] \
    hold_wns  [sta::worst_slack -min] \
    cell_area [expr {[rsz::design_area] * 1e12}]]
  puts -nonewline $text
  set channel [open $report w]
  puts -nonewline $channel $text
  close $channel
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::results/reports/${stage}_setup.txt
}
