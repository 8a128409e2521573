# ----------------------------------------------------------------------------
# handoff_sdc.tcl: plain hand-off constraints of one mode
# ----------------------------------------------------------------------------

set name       $::env(HANDOFF_NAME)
set corner     $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
set arrivals   $::env(HANDOFF_ARRIVALS)

if {$corner ni {slow fast}} {
  puts "handoff_sdc: corner $corner is neither slow nor fast"
  exit 2
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "handoff_sdc: $path not found"
    exit 2
  }
}

proc read_text {path} {
  need_file $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ============================================================================
# Layout at one corner
# ============================================================================

# The sequential views give the clock gates' gated-clock arc a condition on
# the scan enable. With the enable held by case analysis the timer then passes
# no edge, and every register behind a gate is left unclocked. Each view is
# read through a copy without that condition, as sign-off reads them.
set gate_condition {when : "(ENA) + (!ENA * SE)";}

proc read_view {path} {
  need_file $path
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {[string first $::gate_condition $text] < 0} {
    read_liberty $path
    return
  }
  set channel [file tempfile copy view.lib]
  fconfigure $channel -translation binary
  puts -nonewline $channel [string map [list $::gate_condition ""] $text]
  close $channel
  read_liberty $copy
  file delete $copy
}

foreach lef $::env(HANDOFF_LEFS) {
  need_file $lef
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_view $lib
}
need_file $::env(HANDOFF_DEF)
read_def $::env(HANDOFF_DEF)
need_file $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Source constraints, command by command
# ============================================================================

# Commands written out as they stand, once their objects are named
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate
}

# Each paragraph is a list of {comment TEXT} and {command WORDS} entries. A
# paragraph whose commands all vanish, such as one that only sets variables,
# is dropped along with its comments.
set paragraphs {}
set entries {}
set paragraph_commands 0

proc end_paragraph {} {
  set written [llength [lsearch -all -index 0 $::entries command]]
  if {[llength $::entries] && ($written || !$::paragraph_commands)} {
    lappend ::paragraphs $::entries
  }
  set ::entries {}
  set ::paragraph_commands 0
}

# Words of a command with their text as written, braces and brackets kept
proc split_words {command} {
  set words {}
  set start -1
  foreach span [regexp -all -inline -indices {\S+} $command] {
    lassign $span first last
    if {$start < 0} {
      set start $first
    }
    set word [string range $command $start $last]
    if {[info complete $word]} {
      lappend words $word
      set start -1
    }
  }
  return $words
}

proc unbrace {word} {
  if {[string index $word 0] eq "\{" && [string index $word end] eq "\}"} {
    return [string range $word 1 end-1]
  }
  return $word
}

proc walk {text} {
  set pending ""
  foreach line [split $text "\n"] {
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        end_paragraph
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend ::entries [list comment $trimmed]
        continue
      }
    }
    append pending $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $pending]} {
      continue
    }
    # The timer reads the caller's frames as lists, so calls stay simple
    set command [string trim [string map [list "\\\n" " "] $pending]]
    run_command $command
    set pending ""
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
}

proc run_command {command} {
  incr ::paragraph_commands
  set words [split_words $command]
  set verb [lindex $words 0]
  if {$verb eq "set"} {
    uplevel #0 $command
  } elseif {$verb eq "source"} {
    set path [uplevel #0 [list subst [lindex $words end]]]
    if {[file extension $path] eq ".sdc"} {
      walk [read_text $path]
    } else {
      uplevel #0 $command
    }
  } elseif {$verb eq "if"} {
    run_if [lrange $words 1 end]
  } elseif {$verb in $::sdc_commands} {
    uplevel #0 $command
    write_command $words
  } else {
    error "$verb has no plain SDC form: $command"
  }
}

proc run_if {words} {
  while {[llength $words]} {
    set condition [unbrace [lindex $words 0]]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    if {[uplevel #0 [list expr $condition]]} {
      walk [unbrace [lindex $words 0]]
      return
    }
    switch -- [lindex $words 1] {
      elseif { set words [lrange $words 2 end] }
      else   { walk [unbrace [lindex $words 2]]; return }
      default { return }
    }
  }
}

# ============================================================================
# Objects by name
# ============================================================================

# Ports of a bus that is taken whole are written as bus[*]
proc port_names {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr buses $bus
    }
  }
  set whole {}
  dict for {bus count} $buses {
    if {$count == [llength [get_ports -quiet "$bus\[*\]"]]} {
      lappend whole $bus
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && $bus in $whole} {
      if {"$bus\[*\]" ni $written} {
        lappend written "$bus\[*\]"
      }
    } else {
      lappend written $name
    }
  }
  return $written
}

proc object_list {names} {
  if {[llength $names] == 1 && [regexp {^[\w/*.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "\{[join $names]\}"
}

# A value that holds timer objects is written as the query that finds them
proc write_value {value} {
  set kinds {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      set kind text
    }
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq "text"} {
    if {[llength $value] == 1} {
      return $value
    }
    return "\{$value\}"
  }
  switch -- $kinds {
    Port        { return "\[get_ports [object_list [port_names $value]]\]" }
    Pin         { return "\[get_pins [object_list [lmap item $value { get_full_name $item }]]\]" }
    Instance    { return "\[get_cells [object_list [lmap item $value { get_full_name $item }]]\]" }
    Net         { return "\[get_nets [object_list [lmap item $value { get_full_name $item }]]\]" }
    Clock       { return "\[get_clocks [object_list [lmap item $value { get_name $item }]]\]" }
    LibertyCell {
      return "\[get_lib_cells [object_list [lmap item $value {
        string cat [[$item liberty_library] name]/[$item name]
      }]]\]"
    }
  }
  error "cannot name objects of kinds $kinds"
}

# ============================================================================
# Commands as written out
# ============================================================================

# A port delay with a reference register becomes one command per side with
# a placeholder {delay KIND SIDE BUDGET CLOCK} for its number
set references {}

proc write_command {words} {
  set verb [lindex $words 0]
  set out [list $verb]
  set reference ""
  foreach word [lrange $words 1 end] {
    if {[regexp {^\{\*\}\$\{?([\w:]+)\}?$} $word -> variable]} {
      set spliced [set ::$variable]
      for {set index 0} {$index < [llength $spliced]} {incr index} {
        if {[lindex $spliced $index] eq "-reference_pin"} {
          set reference [lindex $spliced [incr index]]
        } else {
          lappend out [write_value [lindex $spliced $index]]
        }
      }
    } elseif {[regexp {^\$\{?([\w:]+)\}?$} $word -> variable]} {
      lappend out [write_value [set ::$variable]]
    } elseif {[string index $word 0] eq "\[" && [regexp {\$|-filter|\[.*\[} $word]} {
      lappend out [write_value [uplevel #0 [list subst $word]]]
    } elseif {[string index $word 0] eq "\"" && [string first "\$" $word] >= 0} {
      lappend out [write_value [uplevel #0 [list subst [string range $word 1 end-1]]]]
    } else {
      lappend out $word
    }
  }
  if {$reference eq ""} {
    lappend ::entries [list command $out]
    return
  }

  if {$verb ni {set_input_delay set_output_delay}} {
    error "$verb has a reference pin"
  }
  set clock ""
  set sides {}
  set budget_at [budget_index $out]
  for {set index 1} {$index < [llength $out]} {incr index} {
    set word [lindex $out $index]
    if {$word eq "-clock"} {
      set clock [lindex $out [incr index]]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word in {-clock_fall -level_sensitive -network_latency_included -source_latency_included}} {
      error "$verb $word with a reference pin is not written out"
    }
  }
  if {$clock eq "" || $budget_at < 0} {
    error "cannot read the clock and budget of: $words"
  }
  if {[dict exists $::references $clock] && [dict get $::references $clock] ne $reference} {
    error "$clock has two reference registers"
  }
  dict set ::references $clock $reference

  set kind [expr {$verb eq "set_input_delay" ? "input" : "output"}]
  set budget [lindex $out $budget_at]
  if {![llength $sides]} {
    set sides {max min}
  }
  set out [lsearch -all -inline -not -regexp $out {^-(max|min)$}]
  foreach side $sides {
    set command [linsert $out [expr {[lsearch -exact $out -clock] + 2}] -$side]
    lset command [budget_index $command] [list delay $kind $side $budget $clock]
    lappend ::entries [list command $command]
  }
}

# Position of the delay value among a port delay's words
proc budget_index {words} {
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      return $index
    }
  }
  return -1
}

# ============================================================================
# Session as sign-off reads it
# ============================================================================

set ::clock_tree_built 1
set text [read_text $source_sdc]
walk $text
end_paragraph

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "the source constraints leave [get_name $clock] ideal"
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The reference registers were picked before the loads were set, so the
# parasitics are read again before any arrival is taken
read_spef $::env(HANDOFF_SPEF)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# {clock {pin NAME early PS late PS}}: the reference register's arrival
# counted from the clock's source. The timer adds a generated clock's source
# latency to every port delay on it, so that part is left out of the number.
set measured {}
dict for {clock pin} $references {
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set early [expr {[get_property $pin arrival_min_rise] - $rise}]
  set late  [expr {[get_property $pin arrival_max_rise] - $rise}]
  if {[$clock_object is_generated]} {
    set source [lindex [$clock_object sources] 0]
    set early [expr {$early - [get_property $source arrival_min_rise] + $rise}]
    set late  [expr {$late - [get_property $source arrival_max_rise] + $rise}]
  }
  dict set measured $clock [dict create pin [get_full_name $pin] early $early late $late]
}

# The fast session leaves its arrivals and hold slack to the slow one
if {$corner eq "fast"} {
  set channel [open $arrivals w]
  puts $channel [list hold $hold clocks $measured]
  close $channel
  puts [format "handoff_sdc: %s %s at fast, hold slack %.3f ps" $name [file tail $source_sdc] $hold]
  exit 0
}
set fast [read_text $arrivals]
set at(max) $measured
set at(min) [dict get $fast clocks]
set hold [dict get $fast hold]

# ============================================================================
# Hand-off file
# ============================================================================

proc number {value} {
  format %.3f $value
}

proc write_delay {placeholder} {
  lassign $placeholder tag kind side budget clock
  set arrival [dict get $::at($side) $clock [expr {$side eq "max" ? "late" : "early"}]]
  return [number [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]]
}

# Commands of one paragraph in columns, the object list left as it is
proc write_paragraph {channel entries} {
  set rows {}
  foreach entry $entries {
    lassign $entry type content
    if {$type eq "command"} {
      set row {}
      foreach word $content {
        if {[string match "delay *" $word]} {
          set word [write_delay $word]
        }
        lappend row $word
      }
      lappend rows $row
    }
  }
  set widths {}
  if {[llength [lsort -unique [lmap row $rows { llength $row }]]] > 1} {
    set rows [lmap row $rows { list [join $row] }]
  }
  foreach row $rows {
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
      set width [string length [lindex $row $index]]
      if {![dict exists $widths $index] || [dict get $widths $index] < $width} {
        dict set widths $index $width
      }
    }
  }
  set row_at 0
  foreach entry $entries {
    lassign $entry type content
    if {$type eq "comment"} {
      puts $channel $content
      continue
    }
    set line ""
    set index 0
    foreach word [lindex $rows $row_at] {
      if {[dict exists $widths $index]} {
        set word [format %-*s [dict get $widths $index] $word]
      }
      append line $word " "
      incr index
    }
    puts $channel [wrap [string trimright $line]]
    incr row_at
  }
}

# Long object lists go on continuation lines
proc wrap {line} {
  set open [string first "\{" $line [string first "\[get_" $line]]
  if {[string length $line] <= 100 || $open < 0} {
    return $line
  }
  set out ""
  set current [string range $line 0 $open]
  set pieces 0
  foreach piece [split [string range $line $open+1 end] " "] {
    if {$pieces && [string length $current] + [string length $piece] > 94} {
      append out [string trimright $current] " \\\n"
      set current "    "
    }
    append current $piece " "
    incr pieces
  }
  append out [string trimright $current]
  return $out
}

proc write_comment {channel text} {
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length $line] + [string length $word] > 75} {
      puts $channel $line
      set line "#"
    }
    append line " " $word
  }
  puts $channel $line
}

proc unit_name {quantity names} {
  set scale [sta::unit_scale $quantity]
  dict for {unit value} $names {
    if {abs($scale / $value - 1) < 1e-6} {
      return $unit
    }
  }
  error "no name for the $quantity unit $scale"
}
set time_unit [unit_name time {ps 1e-12 ns 1e-9}]
set load_unit [unit_name capacitance {fF 1e-15 pF 1e-12}]

# The source's own banner gives way to this file's
set first [lindex $paragraphs 0]
if {[lsearch -exact -index 0 $first command] < 0 && [string match "# --*" [lindex $first 0 1]]} {
  set paragraphs [lrange $paragraphs 1 end]
}

set mode [lindex [split [file rootname [file tail $source_sdc]] _] end]
set out $::env(HANDOFF_OUT)
set channel [open $out.part w]
# Rules as wide as the source's own
set rule [string repeat - 76]
if {[regexp -line {^# (-{20,})$} $text -> source_rule]} {
  set rule $source_rule
}
puts $channel "# $rule"
puts $channel "# [file tail $out]: hand-off constraints of $name, $mode mode"
puts $channel "# $rule"
puts $channel ""
write_comment $channel "Generated by flow/handoff_sdc.tcl from $source_sdc and the\
  final layout of $name. Do not edit."
puts $channel "#"
write_comment $channel "Port delays are plain numbers. The source constraints count each\
  budget from the clock arrival at a reference register, the one nearest the mean\
  arrival of the clock's registers. Here a -max delay holds the late arrival at the\
  slow corner, where setup is judged, and a -min delay the early arrival at the fast\
  corner, where hold is judged. An input delay is the budget plus the arrival and an\
  output delay the budget minus it. For a generated clock the arrival is counted\
  from the clock's source pin, since the timer adds the source latency itself."
puts $channel "#"
set table [list [list Clock Corner "Reference register" "Arrival ($time_unit)"]]
foreach side {max min} corner_name {slow fast} {
  dict for {clock values} $at($side) {
    lappend table [list $clock $corner_name [dict get $values pin] \
      [number [dict get $values [expr {$side eq "max" ? "late" : "early"}]]]]
  }
}
foreach column {0 1 2} {
  set width($column) [tcl::mathfunc::max {*}[lmap row $table { string length [lindex $row $column] }]]
}
foreach row $table {
  lassign $row clock corner_name pin arrival
  puts $channel [string trimright [format "#   %-*s  %-*s  %-*s  %s" \
    $width(0) $clock $width(1) $corner_name $width(2) $pin $arrival]]
}
puts $channel "#"
write_comment $channel "The source constraints give this layout the following worst\
  slack, which these constraints must give as well:"
puts $channel "#"
puts $channel [format "#   setup at slow  %10.3f %s" $setup $time_unit]
puts $channel [format "#   hold at fast   %10.3f %s" $hold $time_unit]
puts $channel ""
puts $channel "# $rule"
puts $channel "# Units and analysis"
puts $channel "# $rule"
puts $channel ""
puts $channel "set_units -time $time_unit -capacitance $load_unit"
puts $channel ""
puts $channel "# Early and late derates need on-chip variation analysis"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
foreach paragraph $paragraphs {
  puts $channel ""
  write_paragraph $channel $paragraph
}
close $channel
file rename -force $out.part $out
puts [format "handoff_sdc: %s written, setup slack %.3f ps at slow, hold slack %.3f ps at fast" \
  $out $setup $hold]
