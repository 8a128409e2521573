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

# Unused spares: every input on the output of their cluster's tie cell
# (spare_<region>_<NN>_tie) and the output open
proc unused_spares {} {
  set found {}
  foreach tie [get_cells -quiet spare_*_tie] {
    set cluster [string range [get_full_name $tie] 0 end-4]
    set tie_net [get_nets -quiet -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    if {$tie_net in {"" NULL}} {
      continue
    }
    set tie_name [get_full_name $tie_net]
    foreach cell [get_cells -quiet ${cluster}_*] {
      if {[get_full_name $cell] eq [get_full_name $tie]} {
        continue
      }
      set unused 1
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [get_full_name $net] ne $tie_name} {
          set unused 0
        }
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          set unused 0
        }
      }
      if {$unused} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return $found
}

# The unused spare flops have no clock, and their inputs are constant, so
# check_setup lists them. Items of an unused spare are accepted, and every
# other item or message is a miss.
with_output_to_variable setup_text { check_setup -verbose }
set spares [unused_spares]
set accepted 0
set header ""
set items 0
set foreign {}
foreach line [concat [split $setup_text \n] {{}}] {
  if {[regexp {^\s+(\S+)\s*$} $line -> item] && $header ne ""} {
    incr items
    set owner [string range $item 0 [expr {[string last / $item] - 1}]]
    if {[dict exists $spares $owner]} {
      incr accepted
    } else {
      lappend foreign "$header $item"
    }
    continue
  }
  if {$header ne "" && $items == 0} {
    lappend foreign $header
  }
  set header [string trim $line]
  set items 0
}
puts "check_setup: [dict size $spares] unused spares, $accepted of their items accepted"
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
