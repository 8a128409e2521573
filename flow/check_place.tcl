# ----------------------------------------------------------------------------
# check_place.tcl: constraints, macros and supplies of a placed stage
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage $::env(FLOW_STAGE)

read_libraries slow
read_db $results/$stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Every object query of the constraints is watched while they are read: a
# pattern that finds nothing fails the check, even beside others that do.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set options  {}
    set patterns {}
    set of_objects 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -filter - -hsc {
          lappend options $word [lindex $args [incr index]]
        }
        -of_objects {
          set of_objects 1
          lappend options $word [lindex $args [incr index]]
        }
        -hierarchical - -regexp - -nocase - -quiet {
          lappend options $word
        }
        default {
          lappend patterns {*}$word
        }
      }
    }
    set result [watched_@COMMAND@ {*}$args]
    if {$of_objects || [llength $patterns] == 0} {
      if {[llength $result] == 0} {
        lappend ::unmatched [list @COMMAND@ $args]
      }
      return $result
    }
    foreach pattern $patterns {
      if {[llength [watched_@COMMAND@ -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched [list @COMMAND@ $pattern]
      }
    }
    return $result
  }]
}

read_sdc $sdc_file
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

set_wire_values
estimate_parasitics -placement

file mkdir $results/reports
set report $results/reports/check_setup_$stage.txt
check_setup -verbose > $report
set channel [open $report]
set text [read $channel]
close $channel
puts $text
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
  fail "$count unconstrained endpoints"
}
if {[regexp {There (?:are|is) ([0-9]+) register/latch pins? with no clock} $text -> count]} {
  fail "$count registers without a clock"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
        [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are not on a supply net"
}

# Before legal placement only the fixed cells stand on the rails
set grid_options {}
if {$stage in {floorplan tapcell pdn scan_swap global_place scan_stitch}} {
  set grid_options -floorplanning
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net $name has no pins"
  }
  if {[catch {check_power_grid -net $name {*}$grid_options} connected] || !$connected} {
    fail "supply net $name is not connected throughout"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  error "placement check of $stage: $failures failures"
}
puts "placement check of $stage: pass"
