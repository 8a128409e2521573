# ----------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across the hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_levels.tcl]
source [file join [file dirname [info script]] setup_items.tcl]

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# ============================================================================
# Constraints as read
# ============================================================================

# Items of unused spares are accepted, every other one is a miss
lassign [setup_items] accepted foreign setup_text
if {[llength $foreign]} {
  puts $setup_text
  foreach entry [lrange $foreign 0 9] {
    miss "check_setup: $entry"
  }
  if {[llength $foreign] > 10} {
    miss "check_setup: [expr {[llength $foreign] - 10}] more items"
  }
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
puts "FIGURE flat_spare_items_$label $accepted"
puts "FIGURE flat_misses_$label $misses"
exit [expr {$misses ? 1 : 0}]
