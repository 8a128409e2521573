# ----------------------------------------------------------------------------
# scan_enable.tcl: scan enable paths of one level in shift
# ----------------------------------------------------------------------------

# Reads a routed level as a sign-off run timed it in the shift mode (its
# database, parasitics and Liberty list from the run's folder) and writes
# the worst setup and hold path from scan_en and the number of endpoints
# that it reaches. The settle time is what the worst setup path leaves of
# the shift period: scan_en must change at least that long before the clk
# edge at which its new value is used.
#
# Environment: SCAN_RUN (the sign-off run's folder), SCAN_CORNER (SS or FF),
# SCAN_SDC (the level's shift constraints).

foreach name {SCAN_RUN SCAN_CORNER SCAN_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_enable.tcl: $name is not set"
    exit 2
  }
}
set run    $::env(SCAN_RUN)
set corner $::env(SCAN_CORNER)
set script $run/timing/shift/$corner/sta.tcl
foreach path [list $script $run/layout/final.odb $run/parasitics/$corner.spef $::env(SCAN_SDC)] {
  if {![file exists $path]} {
    puts "scan_enable.tcl: $path not found"
    exit 2
  }
}

# Liberty list of the run
set channel [open $script]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs]} {
  puts "scan_enable.tcl: no Liberty list in $script"
  exit 2
}
suppress_message STA 1212
foreach lib [subst $libs] {
  read_liberty $lib
}

read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
read_spef $run/parasitics/$corner.spef

# ============================================================================
# Worst paths and endpoints
# ============================================================================

# The enable's budget as the constraints give it, in ps
set channel [open $::env(SCAN_SDC)]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_input_delay\s+\{\*\}\$outside\s+-max\s+(\d+)\s+\[get_ports scan_en\]} $constraints -> budget]} {
  puts "scan_enable.tcl: no -max input delay of scan_en in $::env(SCAN_SDC)"
  exit 2
}

set period [get_property [get_clocks clk] period]
set source [get_ports scan_en]
set delay [expr {$corner eq "FF" ? "min" : "max"}]

set paths [find_timing_paths -from $source -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "scan_enable.tcl: no timed path from scan_en"
  exit 1
}
# The settle time counts the scan flops and clock gates, not the chain ends
set worst {}
set ports 0
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {[$endpoint is_top_level_port]} {
    incr ports
    continue
  }
  if {$worst eq {}} {
    set worst $path
  }
}
if {$worst eq {}} {
  puts "scan_enable.tcl: no path from scan_en ends at a register or clock gate"
  exit 1
}
set slack [get_property $worst slack]
puts [format "corner %s budget %d ps endpoints %d and %d ports worst %s slack %.1f ps" \
  $corner $budget [expr {[llength $paths] - $ports}] $ports \
  [get_full_name [get_property $worst endpoint]] $slack]
if {$delay eq "max"} {
  puts [format "settle %.1f ps before the edge" [expr {$period - $budget - $slack}]]
}
report_checks -from $source -path_delay $delay -format full_clock_expanded -digits 1
