# ----------------------------------------------------------------------------
# timing_paths.tcl: failing or worst endpoints of one level, one corner
# ----------------------------------------------------------------------------

# Reads a routed level as sign-off timed it (its database and parasitics from
# a sign-off run's folder) with the given constraints, and writes one line a
# failing endpoint: its worst path's start and end, slack, logic depth, cell
# and wire delay, the launch clock's network delay less the capture clock's,
# and where start and end sit in the floorplan. runs/
# timing_breakdown.py groups the lines by unit and pipeline stage.
#
# Environment: PATHS_LIBS (Liberty files), PATHS_ODB, PATHS_SPEF, PATHS_SDC,
# PATHS_OUT (the TSV written), PATHS_LIMIT (most endpoints, default 20000),
# PATHS_DELAY (max for setup, the default, or min for hold), PATHS_WORST (list
# this many of the worst endpoints, failing or not, in place of every failing
# one).

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing_paths.tcl: $name is not set"
    exit 2
  }
  return $::env($name)
}

foreach lib [need PATHS_LIBS] {
  if {![file exists $lib]} {
    puts "timing_paths.tcl: $lib not found"
    exit 2
  }
  read_liberty $lib
}
foreach name {PATHS_ODB PATHS_SPEF PATHS_SDC} {
  if {![file exists [need $name]]} {
    puts "timing_paths.tcl: $::env($name) not found"
    exit 2
  }
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
# The constraints pick their reference registers from the parasitics, and
# their port loads hold only once the parasitics are read again
read_spef $::env(PATHS_SPEF)

set limit 20000
if {[info exists ::env(PATHS_LIMIT)]} {
  set limit $::env(PATHS_LIMIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Location in um of a port's pin box, or of the instance that holds a pin
proc where {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL" && $bterm ne ""} {
    set box [$bterm getBBox]
  } else {
    set cell [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$cell eq ""} {
      puts "timing_paths.tcl: no port or instance for $name"
      exit 2
    }
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set delay max
if {[info exists ::env(PATHS_DELAY)] && $::env(PATHS_DELAY) ne ""} {
  set delay $::env(PATHS_DELAY)
  if {$delay ni {max min}} {
    puts "timing_paths.tcl: PATHS_DELAY is $delay, not max or min"
    exit 2
  }
}
set worst 0
if {[info exists ::env(PATHS_WORST)] && $::env(PATHS_WORST) ne ""} {
  set worst $::env(PATHS_WORST)
  if {![string is integer -strict $worst] || $worst < 1} {
    puts "timing_paths.tcl: PATHS_WORST is $worst, not a count"
    exit 2
  }
}

if {$worst} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $worst \
    -endpoint_path_count 1]
} else {
  set ends [find_timing_paths -path_delay $delay -group_path_count $limit \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] >= $limit} {
    puts "timing_paths.tcl: $limit endpoints or more fail; raise PATHS_LIMIT"
    exit 2
  }
}

set out [open [need PATHS_OUT] w]
puts $out [join {endpoint startpoint slack_ps depth cells buffers cell_ps wire_ps \
  skew_ps start_x start_y end_x end_y} "\t"]
# Each report below searches again and frees these path ends, so their
# pins and slacks are taken first
set endpoints {}
foreach end $ends {
  lappend endpoints [list [get_full_name [$end pin]] [$end slack]]
}
unset ends
# Each path group gives its own worst ends
if {$worst} {
  set endpoints [lrange [lsort -real -index 1 $endpoints] 0 [expr {$worst - 1}]]
}

foreach endpoint $endpoints {
  lassign $endpoint end_name slack
  set end_pin [get_pins -quiet $end_name]
  if {$end_pin eq ""} {
    set end_pin [get_ports $end_name]
  }
  # The worst path to the endpoint as the timer reports it, with input pins:
  # an input pin's increment is its wire's delay, an output pin's its cell's
  sta::redirect_string_begin
  report_checks -to $end_pin -path_delay $delay -fields {input_pin} -digits 2
  set text [sta::redirect_string_end]
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  set buffers 0
  set start_pin ""
  set in_data 0
  # The launch and capture clocks' network delays, in the report's order
  set latencies {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delta]} {
      lappend latencies $delta
    }
  }
  # A path bound by set_max_delay or set_min_delay alone has no clock
  if {[llength $latencies] == 0 && [regexp {\m(max|min)_delay\M} $text]} {
    set skew -
  } elseif {[llength $latencies] != 2} {
    puts "timing_paths.tcl: [llength $latencies] clock network delays for $end_name"
    exit 2
  } else {
    set skew [format %.1f [expr {[lindex $latencies 0] - [lindex $latencies 1]}]]
  }
  foreach line [split $text "\n"] {
    if {[regexp {clock network delay|input external delay} $line]} {
      set in_data 1
      continue
    }
    if {!$in_data} {
      continue
    }
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delta time name master]} {
      continue
    }
    if {$start_pin eq ""} {
      set start_pin $name
    }
    if {$master in {in out}} {
      set wire_delay [expr {$wire_delay + $delta}]
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $delta}]
      incr cells
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $delta}]
    }
  }
  if {$start_pin eq ""} {
    puts "timing_paths.tcl: no path read for $end_name"
    exit 2
  }
  # The start is named by its register or port, the end by its pin
  if {[string first / $start_pin] < 0} {
    set start_name $start_pin
  } else {
    set start_name [string range $start_pin 0 [expr {[string last / $start_pin] - 1}]]
  }
  lassign [where $start_pin] start_x start_y
  lassign [where $end_name] end_x end_y
  # The slack is in seconds, the report's increments in ps
  puts $out [join [list $end_name $start_name \
    [format %.1f [expr {$slack * 1e12}]] [expr {$cells - $buffers}] $cells $buffers \
    [format %.1f $cell_delay] [format %.1f $wire_delay] $skew \
    [format %.1f $start_x] [format %.1f $start_y] [format %.1f $end_x] [format %.1f $end_y]] "\t"]
}
close $out
if {$worst} {
  puts "timing_paths.tcl: [llength $endpoints] worst endpoints"
} else {
  puts "timing_paths.tcl: [llength $endpoints] failing endpoints"
}
