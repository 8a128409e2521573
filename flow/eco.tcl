# ----------------------------------------------------------------------------
# eco.tcl: FUSE_DIS bit 3 on a routed top
# ----------------------------------------------------------------------------

source flow/common.tcl

set start $::env(FLOW_ECO_START)
read_libraries {slow fast}
read_db $start/finish.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]

# Worst hold of release 1.0 at each corner on its own parasitics, which no
# new path may fall below
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $start/finish.spef
}
read_sdc $sdc_file
foreach corner {slow fast} {
  set release_hold($corner) [sta::worst_slack -min -corner $corner]
  puts [format "ECO release worst hold %s %.1f ps" $corner $release_hold($corner)]
}
set added {}
set nets_changed {}

# ============================================================================
# Queries
# ============================================================================

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# The database keeps hierarchy separators and brackets of flat names escaped
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential]}]
}

proc touch {net} {
  if {[lsearch -exact $::nets_changed $net] < 0} {
    lappend ::nets_changed $net
  }
}

proc new_cell {master_name name near} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ============================================================================
# Copy of a next-state cone
# ============================================================================

# A net depends on the substituted registers when its fan-in reaches one of
# them before any other register or port
proc depends {net} {
  set key [$net getName]
  if {[dict exists $::depends $key]} {
    return [dict get $::depends $key]
  }
  dict set ::depends $key 0
  set driver [driver_of $net]
  set result 0
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set result [dict exists $::substitute [plain [$inst getName]]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [depends [$iterm getNet]]} {
          set result 1
        }
      }
    }
  }
  dict set ::depends $key $result
  return $result
}

# The copy of a net: the same net where it does not depend on the
# substituted registers, else the output of a copied cell
proc copy_net {net} {
  set key [$net getName]
  if {![depends $net]} {
    return $net
  }
  if {[dict exists $::copies $key]} {
    return [dict get $::copies $key]
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set twin [instance [dict get $::substitute [plain [$inst getName]]]]
    set result [pin_net $twin [[$driver getMTerm] getName]]
  } else {
    set twin [new_cell [[$inst getMaster] getName] "eco_[$inst getName]" $inst]
    set result [new_net "eco_net$key"]
    connect $twin [[$driver getMTerm] getName] $result
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        connect $twin [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
      }
    }
  }
  dict set ::copies $key $result
  return $result
}

# ============================================================================
# Routing session
# ============================================================================

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

# ============================================================================
# New register
# ============================================================================

# The flop stands beside its sibling on the same clock leaf and scan enable
set sibling [instance $eco_sibling]
if {[$block findInst $eco_register] != "NULL"} {
  error "ECO: $eco_register is already in the design"
}
set flop [new_cell $eco_flop_cell [escaped $eco_register] $sibling]
set flop_qn [new_net "eco_fuse_dis_3_n"]
connect $flop QN  $flop_qn
connect $flop CLK [pin_net $sibling CLK]
connect $flop SE  [pin_net $sibling SE]

# Next state: the sibling's cone, with bit 3's registers for bit 2's
set substitute $eco_bit_registers
set depends {}
set copies {}
connect $flop D [copy_net [pin_net $sibling D]]

# The new bit, true and inverted
set sibling_q_net {}
foreach iterm [[pin_net $sibling QN] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]] \
      && [dict exists $copies [[pin_net $load Y] getName]]} {
    set sibling_q_net [pin_net $load Y]
  }
}
if {$sibling_q_net eq ""} {
  error "ECO: the copied cone has no inverter of $eco_sibling"
}
set flop_q [dict get $copies [$sibling_q_net getName]]

# ============================================================================
# Scan chain
# ============================================================================

# The new flop follows its sibling: it takes the sibling's output, and the
# link to the sibling's next flop, hold buffers and all, starts from the new
# one. A link is a scan input, or a buffer whose output leads to one.
proc scan_link {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    return [$iterm getInst]
  }
  set inst [$iterm getInst]
  if {[regexp {^(HB|BUF)} [[$inst getMaster] getName]] && $pin eq "A"} {
    foreach load [[pin_net $inst Y] getITerms] {
      if {[$load isInputSignal]} {
        set next [scan_link $load]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

set links {}
foreach iterm [[pin_net $sibling QN] getITerms] {
  if {[$iterm isInputSignal] && [scan_link $iterm] ne ""} {
    lappend links $iterm
  }
}
if {[llength $links] != 1} {
  error "ECO: $eco_sibling starts [llength $links] scan links, not one"
}
set link [lindex $links 0]
set next_flop [scan_link $link]
connect $flop SI [pin_net $sibling QN]
connect [$link getInst] [[$link getMTerm] getName] $flop_qn
puts "ECO scan: [$sibling getName] -> [$flop getName] -> [$next_flop getName] through [[$link getInst] getName]"

# ============================================================================
# Read-back
# ============================================================================

# Bit 3's read data takes the AND term of bit 2's that holds bit 2, with
# the new bit in its place
set read_sibling  [instance $eco_read_sibling]
set read_register [instance $eco_read_register]

# The term sits in the first gate behind the hold buffers of the sibling's
# data input
proc behind_buffers {net} {
  set driver [driver_of $net]
  while {$driver != "NULL" && [string match HB* [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
    set driver [driver_of $net]
  }
  return $net
}

set sibling_read_net [behind_buffers [pin_net $read_sibling D]]
set sibling_read_gate [[driver_of $sibling_read_net] getInst]
set term_pin ""
foreach iterm [$sibling_read_gate getITerms] {
  if {[$iterm getNet] == $sibling_q_net} {
    set term_pin [[$iterm getMTerm] getName]
  }
}
if {$term_pin eq ""} {
  error "ECO: bit 2 does not enter [$sibling_read_gate getName]"
}
set term_group [string index $term_pin 0]
set term_nets {}
foreach iterm [$sibling_read_gate getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && [string index $pin 0] eq $term_group && $pin ne $term_pin} {
    lappend term_nets [$iterm getNet]
  }
}
if {[llength $term_nets] != 2} {
  error "ECO: the FUSE_DIS read term of [$sibling_read_gate getName] has [expr {[llength $term_nets] + 1}] inputs, not 3"
}

# The new gate goes ahead of the hold buffers of bit 3's data input
set read_net [behind_buffers [pin_net $read_register D]]
set read_loads {}
foreach iterm [$read_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_loads $iterm
  }
}
set read_gate [new_cell $eco_read_cell "eco_read_fuse_dis_3" [[driver_of $read_net] getInst]]
set read_out [new_net "eco_read_fuse_dis_3_y"]
foreach iterm $read_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $read_out
}
connect $read_gate A1 [lindex $term_nets 0]
connect $read_gate A2 [lindex $term_nets 1]
connect $read_gate A3 $flop_q
connect $read_gate B  $read_net
connect $read_gate Y  $read_out

# ============================================================================
# Move elimination
# ============================================================================

# Each slot's elim input is ANDed with the inverted new bit at the flop
for {set slot 0} {$slot < $eco_slots} {incr slot} {
  set bit [expr {$slot * $eco_slot_width + $eco_slot_elim_bit}]
  set register [instance [format $eco_slot_register $bit]]
  set elim_net [pin_net $register D]
  set gate [new_cell $eco_clear_cell "eco_elim_clear_$slot" $register]
  set gate_out [new_net "eco_elim_clear_${slot}_y"]
  connect $register D $gate_out
  connect $gate A $elim_net
  connect $gate B $flop_qn
  connect $gate Y $gate_out
}

# ============================================================================
# Placement and routing of the new cells
# ============================================================================

# Only the new cells move: every other cell is locked while they are
# legalized, and given back its own status after. Then the nets that
# changed are routed again.
proc place_and_route {round} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental -allow_congestion
  detailed_route \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] 1] \
    -output_drc $::results/reports/eco_${round}_drc.rpt \
    -verbose 1
  check_antennas -report_file $::results/reports/eco_${round}_antennas.rpt
  save_stage eco_$round
  annotate_extracted eco_$round {slow fast}
  report_stage eco_$round
}

place_and_route route

# ============================================================================
# Hold of the new paths
# ============================================================================

# No register input on a changed net may hold less than the worst path of
# release 1.0, so that the level keeps its hold slack. Each such input gets
# a delay cell beside it, and its nets are routed again.
set hold_inputs {}
foreach net $nets_changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![is_register $inst] || $pin_name eq "CLK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack < $release_hold($corner) - $eco_hold_tolerance} {
        puts [format "ECO hold %s/%s %s %.1f ps" [$inst getName] $pin_name $corner $slack]
        if {[lsearch -exact $hold_inputs [list $inst $pin_name]] < 0} {
          lappend hold_inputs [list $inst $pin_name]
        }
      }
    }
  }
}

if {[llength $hold_inputs] > 0} {
  global_route -start_incremental -allow_congestion
  unset_dont_use $hold_cells
  set count 0
  foreach input $hold_inputs {
    lassign $input inst pin_name
    lassign [$inst getLocation] x y
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins "[$inst getName]/$pin_name"] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_${count}_y
    foreach cell [$block getInsts] {
      if {[string match eco_hold_$count* [$cell getName]]} {
        lappend added $cell
        touch [pin_net $cell A]
        touch [pin_net $cell Y]
      }
    }
    incr count
  }
  set_dont_use $hold_cells
  place_and_route hold
}

puts "ECO cells added: [llength $added] (estimate $eco_cells_estimate)"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO cell %-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO nets changed: [llength $nets_changed]"
run_hook eco

# ============================================================================
# Fill and final views
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish 1
write_verilog -remove_cells $tap_cell $results/finish.v
annotate_extracted finish {slow fast}
report_stage finish
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -corner fast -digits 1 > $results/reports/finish_hold.txt
report_check_types -max_slew -max_capacitance -violators \
  > $results/reports/finish_electrical.txt
