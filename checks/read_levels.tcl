# ----------------------------------------------------------------------------
# read_levels.tcl: netlists, parasitics and constraints of one corner
# ----------------------------------------------------------------------------

# The layout is read at one corner and in one mode a session, as sign-off
# does, so that no view or latency mixes two corners.

set top    $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

proc need_file {path} {
  if {![file exists $path]} {
    puts "[file tail [info script]]: $path not found"
    exit 2
  }
}

foreach lib $::env(CHECK_LIBS) {
  need_file $lib
  read_liberty $lib
}

foreach netlist $::env(CHECK_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $top

# Each entry is INSTANCE=FILE, with an empty instance for the top
if {![llength $::env(CHECK_SPEFS)]} {
  puts "[file tail [info script]]: no parasitics given"
  exit 2
}
proc read_parasitics {} {
  foreach entry $::env(CHECK_SPEFS) {
    set split [string first = $entry]
    set instance [string range $entry 0 [expr {$split - 1}]]
    set spef [string range $entry [expr {$split + 1}] end]
    need_file $spef
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# The constraints pick their reference registers from the parasitics, and
# their port loads hold only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  need_file $sdc
  read_sdc $sdc
}
read_parasitics

# A clock gate whose test enable is held at 1 passes no rising edge in the
# timer, which would leave the registers behind it unclocked in shift. Its
# test enable is released to 0 here, so the gate is timed as an enabled one.
suppress_msg 1521
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach pin [get_pins -quiet -of_objects $gates -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
  }
}
