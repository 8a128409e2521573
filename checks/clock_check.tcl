# ----------------------------------------------------------------------------
# clock_check.tcl: insertion delay, skew and clock slew
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_levels.tcl]

# ============================================================================
# Limits
# ============================================================================

set insertion_limit(clk)     595.0
set insertion_limit(axi_clk) 714.0
set skew_limit               100.0

# A slew limit on clock paths binds only where the constraints set one
set slew_limit ""
foreach sdc $::env(CHECK_SDC) {
  set text [read [open $sdc]]
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+).*-clock_path} $line -> value]} {
      set slew_limit $value
    }
  }
}

# ============================================================================
# Sinks
# ============================================================================

# Register clock pins, and the clock pins of the SRAMs, every SRAM of the
# kit whatever its size. The kit's SRAM views make the timer count these
# pins among the registers as well, so each stands twice in the sink count,
# which changes no insertion, skew or slew.
set sinks [all_registers -clock_pins -edge_triggered]
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  lappend sinks {*}[get_pins -of_objects $inst -filter "name == clk"]
}
if {![llength $sinks]} {
  puts "clock_check: no clock sinks"
  exit 2
}

# Sinks behind the AXI clock buffer, which is reached through the divider
# in func and through the test clock mux in shift
proc clock_fanout {root} {
  set found {}
  set seen {}
  set pins [list $root]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set outputs {}
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        lappend pins {*}$outputs
      } else {
        dict set found $name 1
      }
    }
  }
  return $found
}

set axi_sinks {}
foreach buffer [get_cells -quiet -hierarchical *u_axi_clk_mux*u_buf] {
  set axi_sinks [clock_fanout [get_pins -of_objects $buffer -filter "direction == output"]]
}

# A register that generates a clock, the divider, drives the clock mux
# through its output stage. It is a source of axi_clk, not a sink of clk's
# register tree, so it is held to the insertion limit and left out of clk's
# skew; a level may clock it early on purpose.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
# The registers that generate a clock are found once, walking back from the
# clock mux's inputs through at most two cells that are not registers
set generating {}
set level {}
foreach cell [get_cells -quiet -hierarchical *u_axi_clk_mux*] {
  lappend level {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set seen {}
for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
  set next {}
  foreach input $level {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $register_cells $name]} {
        dict set generating $name 1
      } elseif {![dict exists $seen $name] && ![string match *u_axi_clk_mux* $name]} {
        dict set seen $name 1
        lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  set level $next
}
proc generates_clock {pin} {
  return [dict exists $::generating [get_full_name [get_cells -of_objects $pin]]]
}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

set worst_insertion 0.0
foreach pin $sinks {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set latency [get_property $pin arrival_max_rise]
  set name [expr {[dict exists $axi_sinks [get_full_name $pin]] ? "axi_clk" : "clk"}]
  if {$name eq "clk" && [generates_clock $pin]} {
    puts [format "clock generator %s: insertion %.1f ps, left out of clk's skew" [get_full_name $pin] $latency]
    lappend generators $latency
  } else {
    lappend latencies($name) $latency
  }
  if {$latency > $insertion_limit($name)} {
    incr over($name)
    if {$over($name) <= 5} {
      miss [format "%s insertion %.1f ps on %s, limit %.0f" $name $latency [get_full_name $pin] $insertion_limit($name)]
    }
  }
  set worst_insertion [expr {max($worst_insertion, $latency)}]
}

set worst_skew 0.0
foreach name [array names latencies] {
  set low  [tcl::mathfunc::min {*}$latencies($name)]
  set high [tcl::mathfunc::max {*}$latencies($name)]
  set skew [expr {$high - $low}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  puts [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
    $name [llength $latencies($name)] $low $high $skew]
  if {[info exists over($name)] && $over($name) > 5} {
    miss "[expr {$over($name) - 5}] more $name sinks over the insertion limit"
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps, limit %.0f" $name $skew $skew_limit]
  }
}

# ============================================================================
# Clock slew
# ============================================================================

# Every pin of the tree: sinks, buffers, gates and muxes on a clock path
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr slew_over
    if {$slew_over <= 5} {
      miss [format "clock slew %.1f ps on %s, limit %s" $slew [get_full_name $pin] $slew_limit]
    }
  }
}
puts [format "worst clock slew %.1f ps on %s" $worst_slew $worst_pin]
if {[info exists slew_over] && $slew_over > 5} {
  miss "[expr {$slew_over - 5}] more clock pins over the slew limit"
}

# ============================================================================
# Result
# ============================================================================

set label ${mode}_$corner
if {[info exists latencies(clk)] && [info exists latencies(axi_clk)]} {
  set axi_mean [expr {[tcl::mathop::+ {*}$latencies(axi_clk)] / [llength $latencies(axi_clk)]}]
  set clk_mean [expr {[tcl::mathop::+ {*}$latencies(clk)] / [llength $latencies(clk)]}]
  set offset [expr {$axi_mean - $clk_mean}]
  puts [format "FIGURE clock_axi_offset_%s_ps %.1f" $label $offset]
}
puts [format "FIGURE clock_insertion_%s_ps %.1f" $label $worst_insertion]
puts [format "FIGURE clock_skew_%s_ps %.1f" $label $worst_skew]
puts [format "FIGURE clock_slew_%s_ps %.1f" $label $worst_slew]
puts "FIGURE clock_misses_$label $misses"
exit [expr {$misses ? 1 : 0}]
