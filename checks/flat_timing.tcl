# ----------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across the hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_levels.tcl]

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# ============================================================================
# Constraints as read
# ============================================================================

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  miss "check_setup is not clean"
}

# ============================================================================
# Slack
# ============================================================================

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {$setup < 0} {
  miss [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  miss [format "hold slack %.1f ps" $hold]
}

# ============================================================================
# Result
# ============================================================================

set label ${mode}_$corner
puts [format "FIGURE flat_setup_slack_%s_ps %.1f" $label $setup]
puts [format "FIGURE flat_hold_slack_%s_ps %.1f" $label $hold]
puts "FIGURE flat_misses_$label $misses"
exit [expr {$misses ? 1 : 0}]
