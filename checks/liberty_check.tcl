# ----------------------------------------------------------------------------
# liberty_check.tcl: a top's timing model against its routed layout
# ----------------------------------------------------------------------------

# Two sessions a corner. The layout side times the routed top from the
# constraints that the model was written from and records every port. The
# model side times a harness that holds the model alone, with the same
# clocks, drivers, loads and derates, and compares.
#
# Both sides would hold a port to the same budget, so their slacks differ by
# exactly as much as the required time at an input or the arrival at an
# output. These are compared, since they need no reference register.
# Clock reconvergence credit is off, because outside the block the launch
# and capture paths meet at the clock pin alone.

set side   $::env(CHECK_SIDE)
set top    $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set table  $out/ports.txt

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "liberty_check: $path not found"
    exit 2
  }
}

# ============================================================================
# Reports
# ============================================================================

# A line of report_required or report_arrival reads
#   (clk ^) r 97.09:1210.05 f 144.40:1254.82
# with the early value before the late one and --- where there is none. A
# line without a clock is an untimed port.
proc read_report {port command} {
  with_output_to_variable text [list $command $port]
  set found {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^r \S+:\S+ f \S+:\S+$} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line \
          -> clock edge rise_early rise_late fall_early fall_late]} {
      miss "$command [get_full_name $port]: unparsed line '$line'"
      continue
    }
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
      if {$value ne "---" && ![string is double -strict $value]} {
        miss "$command [get_full_name $port]: unparsed value '$value'"
      }
    }
    lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

# The binding value of each of the four over every clock edge: the earliest
# late requirement and the latest early one at an input, the widest arrival
# window at an output
proc binding {lines direction} {
  set values {--- --- --- ---}
  foreach line $lines {
    foreach index {0 1 2 3} value [lrange $line 2 5] {
      set held [lindex $values $index]
      if {$value eq "---"} {
        continue
      }
      set late [expr {$index % 2}]
      if {$held eq "---"} {
        lset values $index $value
      } elseif {($direction eq "input") == $late} {
        lset values $index [expr {min($held, $value)}]
      } else {
        lset values $index [expr {max($held, $value)}]
      }
    }
  }
  return $values
}

# Every data port with the clock it is timed on, its period, and the
# required times or arrivals. An input is untimed where it reaches no
# check, which at the layout is where it is left unconnected.
proc measure_ports {} {
  set rows {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set lines [read_report $port report_required]
    if {![reaches_check $port]} {
      set lines {}
    }
    lappend rows [port_row $name input $lines]
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    lappend rows [port_row $name output [read_report $port report_arrival]]
  }
  return $rows
}

# A search for paths from each of the layout's inputs would take a minute
proc reaches_check {port} {
  if {$::side eq "model"} {
    return [llength [find_timing_paths -from $port -path_delay min_max]]
  }
  set net [[[[sta::top_instance] find_pin [get_full_name $port]] term] net]
  return [expr {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]]}]
}

proc port_row {name direction lines} {
  if {![llength $lines]} {
    return [list $name $direction - 0 --- --- --- ---]
  }
  set clock [lindex $lines 0 0]
  set period [get_property [get_clocks $clock] period]
  return [list $name $direction $clock $period {*}[binding $lines $direction]]
}

# Inputs arrive at 0 on the clock that the constraints give them, and the
# outputs lose their budgets, so that a path straight through the block
# starts at the same time on both sides and no output budget reaches back
# into an input's required time
proc align_ports {clock_of} {
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![dict exists $clock_of $name]} {
      continue
    }
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
      unset_input_delay -clock $clock -clock_fall $port
    }
    set_input_delay -clock [dict get $clock_of $name] 0 $port
  }
  foreach clock [all_clocks] {
    unset_output_delay -clock $clock [all_outputs]
    unset_output_delay -clock $clock -clock_fall [all_outputs]
  }
}

# copy_constraints SDC, TARGET, KEEP: the lines of the constraints that KEEP
# accepts
proc copy_constraints {sdc target keep} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $target w]
  foreach line $lines {
    if {[apply $keep $line]} {
      puts $channel $line
    }
  }
  close $channel
}

set sta_crpr_enabled 0

# ============================================================================
# Layout side
# ============================================================================

if {$side eq "layout"} {
  file mkdir $out
  foreach lib [concat $::env(CHECK_LIBS) $::env(CHECK_MACRO_LIBS)] {
    need_file $lib
    read_liberty $lib
  }
  need_file $::env(CHECK_NETLIST)
  read_verilog $::env(CHECK_NETLIST)
  link_design $top

  # The resets are bounded without clock latency, which a timing model
  # cannot carry. The model holds them to the setup check of their first
  # synchronizer stage instead, and so is the layout here.
  need_file $::env(CHECK_SDC)
  copy_constraints $::env(CHECK_SDC) $out/layout.sdc \
    {line {expr {![regexp {set_max_delay.*-ignore_clock_latency} $line]}}}

  # The constraints are read as before the clock tree, so that the port
  # budgets count from the clock edge and not from a reference register.
  # The port loads hold only once the parasitics are read again.
  # A flow constraint may leave a path out of repair only, as it does when
  # the views are written, so the layout is timed as the views were
  need_file $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
  set ::views_sdc 1
  set ::clock_tree_built 0
  read_sdc $out/layout.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)

  set clock_of {}
  foreach port [all_inputs -no_clocks] {
    set lines [read_report $port report_arrival]
    if {[llength $lines]} {
      dict set clock_of [get_full_name $port] [lindex $lines 0 0]
    }
  }
  align_ports $clock_of

  set channel [open $table w]
  foreach row [measure_ports] {
    puts $channel $row
  }
  close $channel

  # The harness takes the clocks, drives, loads and the derates over the
  # whole design, which name ports and clocks alone. The model's delays are
  # plain and take the derates as a parent's constraints give them, while
  # its checks carry them already.
  copy_constraints $::env(CHECK_SDC) $out/harness.sdc {line {
    expr {[regexp {^\s*(create_clock|set_clock_uncertainty|set_driving_cell|set_load)\s} $line]
          || [regexp {^\s*set_timing_derate\s[^\[]*$} $line]}
  }}

  # The harness declares the top's ports as the netlist does and hands each
  # to the model's pin of the same name
  set channel [open $::env(CHECK_NETLIST)]
  set text [read $channel]
  close $channel
  set start [string first "module $top " $text]
  set body [string range $text $start [string first endmodule $text $start]]
  set declarations {}
  set names {}
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations "  [join [concat $direction [string trim $range] $name]];"
      lappend names $name
    }
  }
  set connections [lmap name $names {format "    .%s(%s)" $name $name}]
  set channel [open $out/harness.v w]
  puts $channel "module liberty_harness ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_model (\n[join $connections ",\n"]);"
  puts $channel "endmodule"
  close $channel

  puts "liberty_check: $top at $corner, [llength [all_inputs -no_clocks]] data inputs and [llength [all_outputs]] outputs recorded"
  exit 0
}

# ============================================================================
# Model side
# ============================================================================

need_file $table
if {![file exists $::env(CHECK_MODEL)]} {
  miss "no timing model at $corner: $::env(CHECK_MODEL)"
  exit 1
}
foreach lib $::env(CHECK_LIBS) {
  need_file $lib
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
read_verilog $out/harness.v
link_design liberty_harness

read_sdc $out/harness.sdc
set_propagated_clock [all_clocks]

set layout {}
set channel [open $table]
foreach row [split [string trim [read $channel]] "\n"] {
  dict set layout [lindex $row 0] $row
}
close $channel

# A port on a clock that the model does not know, such as one divided from
# the clock pin, is timed on the model's clock over as many of its periods
set model_clock [lindex [all_clocks] 0]
set model_period [get_property $model_clock period]
set clock_of {}
dict for {name row} $layout {
  lassign $row name direction clock period
  set port [get_ports -quiet $name]
  if {$direction ne "input" || $clock eq "-" || ![llength $port]} {
    continue
  }
  if {[llength [get_clocks -quiet $clock]]} {
    dict set clock_of $name $clock
    continue
  }
  dict set clock_of $name [get_name $model_clock]
  set cycles [expr {round($period / $model_period)}]
  if {$cycles > 1} {
    set_multicycle_path -setup $cycles -from $port
    set_multicycle_path -hold [expr {$cycles - 1}] -from $port
  }
}
align_ports $clock_of

set model {}
foreach row [measure_ports] {
  dict set model [lindex $row 0] $row
}

# ============================================================================
# Comparison
# ============================================================================

# Bar: 2% of the clock period
set bar [expr {0.02 * $model_period}]

proc port_group {name direction} {
  regexp {^(s_axi|[a-z]+)} $name -> prefix
  return "$prefix $direction"
}

set worst 0.0
set worst_port ""
set groups {}
set untimed 0
dict for {name row} $layout {
  set direction [lindex $row 1]
  if {![dict exists $model $name]} {
    miss "$name: no pin in the model"
    continue
  }
  set layout_values [lrange $row 4 7]
  set model_values [lrange [dict get $model $name] 4 7]
  set layout_timed [expr {[lindex $row 2] ne "-"}]
  set model_timed [expr {[lindex [dict get $model $name] 2] ne "-"}]
  if {!$layout_timed && !$model_timed} {
    incr untimed
    continue
  }
  if {$layout_timed != $model_timed} {
    miss "$name: timed [expr {$layout_timed ? {in the layout alone} : {by the model alone}}]"
    continue
  }
  set group [port_group $name $direction]
  foreach label {rise_early rise_late fall_early fall_late} one $layout_values other $model_values {
    if {$one eq "---" && $other eq "---"} {
      continue
    }
    if {$one eq "---" || $other eq "---"} {
      miss "$name $label: layout $one, model $other"
      continue
    }
    set difference [expr {$other - $one}]
    set check [expr {[string match *late $label] ? "late" : "early"}]
    dict lappend groups $group $check [expr {abs($difference)}]
    if {abs($difference) > $worst} {
      set worst [expr {abs($difference)}]
      set worst_port "$name $label"
    }
    if {abs($difference) > $bar} {
      miss [format "%s %s: model %.1f ps, layout %.1f ps, %+.1f ps" $name $label $other $one $difference]
    }
  }
}

# ============================================================================
# Result
# ============================================================================

if {![dict size $groups]} {
  miss "no port timed on both sides"
}

puts [format "%-8s %-14s %6s %10s %10s" corner group values late_ps early_ps]
foreach group [lsort [dict keys $groups]] {
  set late 0.0
  set early 0.0
  set count 0
  foreach {check difference} [dict get $groups $group] {
    set $check [expr {max([set $check], $difference)}]
    incr count
  }
  puts [format "%-8s %-14s %6d %10.1f %10.1f" $corner $group $count $late $early]
  puts [format "FIGURE liberty_%s_%s_ps %.1f" $corner [string map {" " _} $group] [expr {max($late, $early)}]]
}
puts "liberty_check: $corner, [dict size $layout] ports, $untimed untimed on both sides, worst at $worst_port"
puts [format "FIGURE liberty_%s_worst_ps %.1f" $corner $worst]
puts "FIGURE liberty_${corner}_misses $misses"
exit [expr {$misses ? 1 : 0}]
