# ----------------------------------------------------------------------------
# metal.tcl: FUSE_DIS bit 4 on the spare cells of a top
# ----------------------------------------------------------------------------

source flow/common.tcl

set start $::env(FLOW_METAL_START)
read_libraries {slow fast}
read_db $start/finish.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]

# Worst hold of the spare base at each corner on its own parasitics, which
# no new path may fall below
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $start/finish.spef
}
read_sdc $sdc_file
foreach corner {slow fast} {
  set base_hold($corner) [sta::worst_slack -min -corner $corner]
  puts [format "METAL base worst hold %s %.1f ps" $corner $base_hold($corner)]
}
set base_setup [sta::worst_slack -max -corner slow]
puts [format "METAL base worst setup slow %.1f ps" $base_setup]
set used {}
set nets_changed {}

# ============================================================================
# Queries
# ============================================================================

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "METAL: no instance $name"
  }
  return $inst
}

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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential]}]
}

proc is_single {inst} {
  return [expr {![is_register $inst] && [llength [inputs_of $inst]] == 1}]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc touch {net} {
  if {[lsearch -exact $::nets_changed $net] < 0} {
    lappend ::nets_changed $net
  }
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
# Spares at hand
# ============================================================================

# A spare's family is its function without drive and flavour (AND2x4 and
# AND2x2 are both AND2), so that a copied cell finds its like
proc family {master_name} {
  if {![regexp {^([A-Z0-9]+?)(x|xp)[0-9]} $master_name -> name]} {
    error "METAL: no family for $master_name"
  }
  return $name
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*_[0-9]+)_tie$} [$inst getName] -> cluster]} {
    dict set clusters $cluster [location $inst]
  }
}
if {[dict size $clusters] == 0} {
  error "METAL: the layout holds no spare cluster"
}

# The unused spare of a family nearest to a list of points (the sum of its
# Manhattan distances to them), taken off its tie net
proc take {family_name points} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
      continue
    }
    if {[lsearch -exact $::used $inst] >= 0} {
      continue
    }
    if {[family [[$inst getMaster] getName]] ne $family_name} {
      continue
    }
    lassign [location $inst] sx sy
    set distance 0.0
    foreach {x y} $points {
      set distance [expr {$distance + abs($sx - $x) + abs($sy - $y)}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "METAL: no spare $family_name left"
  }
  $best setDoNotTouch 0
  foreach iterm [inputs_of $best] {
    touch [$iterm getNet]
    $iterm disconnect
  }
  lappend ::used $best
  return $best
}

# ============================================================================
# Copy of a next-state cone onto spares
# ============================================================================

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
      foreach iterm [inputs_of $inst] {
        if {[$iterm getNet] != "NULL" && [depends [$iterm getNet]]} {
          set result 1
        }
      }
    }
  }
  dict set ::depends $key $result
  return $result
}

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
    set twin [dict get $::registers [plain [$inst getName]]]
    set result [pin_net $twin [[$driver getMTerm] getName]]
  } else {
    set twin [take [family [[$inst getMaster] getName]] $::flop_place]
    set result [new_net "metal_net$key"]
    connect $twin [[$driver getMTerm] getName] $result
    foreach iterm [inputs_of $inst] {
      if {[$iterm getNet] != "NULL"} {
        connect $twin [[$iterm getMTerm] getName] [copy_net [$iterm getNet]]
      }
    }
    puts "METAL copy [$inst getName] [[$inst getMaster] getName] -> [$twin getName] [[$twin getMaster] getName]"
  }
  dict set ::copies $key $result
  return $result
}

# ============================================================================
# Routing session
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

# ============================================================================
# New register
# ============================================================================

# The spare flop nearest the sibling joins the sibling's clock leaf and
# scan enable
set sibling [instance $metal_sibling]
set flop_place [location $sibling]
set flop [take SDFH $flop_place]
set flop_qn [new_net "metal_fuse_dis_4_n"]
connect $flop QN  $flop_qn
connect $flop CLK [pin_net $sibling CLK]
connect $flop SE  [pin_net $sibling SE]
puts "METAL register $metal_register is [$flop getName] at [location $flop]"

# Next state: the sibling's cone, with bit 4's registers for bit 3's
set substitute $metal_bit_registers
set registers {}
dict for {from to} $substitute {
  if {$to eq $metal_register} {
    dict set registers $from $flop
  } else {
    dict set registers $from [instance [escaped $to]]
  }
}
set depends {}
set copies {}
connect $flop D [copy_net [pin_net $sibling D]]

# The new bit, true, from the inverter that the copied cone has on its
# output
set sibling_q_net {}
foreach iterm [[pin_net $sibling QN] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [is_inverter $load] \
      && [dict exists $copies [[output_net $load] getName]]} {
    set sibling_q_net [output_net $load]
  }
}
if {$sibling_q_net eq ""} {
  error "METAL: the copied cone has no inverter of $metal_sibling"
}
set flop_q [dict get $copies [$sibling_q_net getName]]

# ============================================================================
# Scan chain
# ============================================================================

# The new flop follows its sibling, and takes over the sibling's link to
# its next flop, hold buffers and all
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
  error "METAL: $metal_sibling starts [llength $links] scan links, not one"
}
set link [lindex $links 0]
set next_flop [scan_link $link]
connect $flop SI [pin_net $sibling QN]
connect [$link getInst] [[$link getMTerm] getName] $flop_qn
puts "METAL scan: [$sibling getName] -> [$flop getName] -> [$next_flop getName] through [[$link getInst] getName]"

# ============================================================================
# Read-back
# ============================================================================

# Bit 4's read data takes the AND term of bit 3's that holds bit 3, with
# the new bit in its place
set read_sibling  [instance $metal_read_sibling]
set read_register [instance $metal_read_register]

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
  error "METAL: bit 3 does not enter [$sibling_read_gate getName]"
}
set term_group [string index $term_pin 0]
set term_nets {}
foreach iterm [inputs_of $sibling_read_gate] {
  set pin [[$iterm getMTerm] getName]
  if {[string index $pin 0] eq $term_group && $pin ne $term_pin} {
    lappend term_nets [$iterm getNet]
  }
}
if {[llength $term_nets] != 2} {
  error "METAL: the FUSE_DIS read term of [$sibling_read_gate getName] has [expr {[llength $term_nets] + 1}] inputs, not 3"
}

set read_net [behind_buffers [pin_net $read_register D]]
set read_loads {}
foreach iterm [$read_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_loads $iterm
  }
}
set read_gate [take AO31 [location [[driver_of $read_net] getInst]]]
set read_out [new_net "metal_read_fuse_dis_4_y"]
foreach iterm $read_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $read_out
}
connect $read_gate A1 [lindex $term_nets 0]
connect $read_gate A2 [lindex $term_nets 1]
connect $read_gate A3 $flop_q
connect $read_gate B  $read_net
connect $read_gate Y  $read_out
puts "METAL read-back [$read_gate getName]"

# ============================================================================
# Hints
# ============================================================================

# A hint register is a bit of a line register's hint fields
proc is_hint_register {name} {
  if {![regexp $::metal_line_pattern [plain $name] -> bit]} {
    return 0
  }
  set field [expr {$bit % $::metal_slot_width}]
  return [expr {$field >= [lindex $::metal_hint_bits 0] && $field <= [lindex $::metal_hint_bits 1]}]
}

# A net is hint-only when every register that its fan-out reaches is a
# hint register
proc hint_only {net} {
  set key [$net getName]
  if {[dict exists $::hint_only $key]} {
    return [dict get $::hint_only $key]
  }
  dict set ::hint_only $key 1
  set result 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {![is_hint_register [$inst getName]]} {
        set result 0
      }
    } elseif {[[$inst getMaster] isBlock] || [output_net $inst] == "NULL"} {
      set result 0
    } elseif {![hint_only [output_net $inst]]} {
      set result 0
    }
  }
  dict set ::hint_only $key $result
  return $result
}

# The loads of a slot's rd_v that serve only the hint search, by polarity:
# the tree of buffers and inverters below the root is followed until a
# branch serves the hints alone
proc hint_loads {net polarity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    set out [output_net $inst]
    if {$out == "NULL"} {
      continue
    }
    if {[hint_only $out]} {
      lappend loads [list $iterm $polarity]
    } elseif {[is_single $inst]} {
      set next [expr {[is_inverter $inst] ? !$polarity : $polarity}]
      lappend ::true_nets [list $out $next]
      set loads [concat $loads [hint_loads $out $next]]
    }
  }
  return $loads
}

set hint_only {}
set clear_gates {}
set requests {}
for {set slot 0} {$slot < $metal_producer_slots} {incr slot} {
  set bit [expr {$slot * $metal_slot_width + $metal_rd_v_bit}]
  set register [instance [escaped [format $metal_line_register $bit]]]

  # Root: the gate that forms rd_v, ahead of buffers and inverters
  set net [pin_net $register D]
  set polarity 0
  while {[is_single [[driver_of $net] getInst]]} {
    set inst [[driver_of $net] getInst]
    if {[is_inverter $inst]} {
      set polarity [expr {!$polarity}]
    }
    set net [[lindex [inputs_of $inst] 0] getNet]
  }
  set true_nets [list [list $net $polarity]]
  set loads [hint_loads $net $polarity]

  # rd_v of each polarity nearest the root, as the gates' input
  set sources {}
  foreach pair $true_nets {
    lassign $pair source source_polarity
    if {![dict exists $sources $source_polarity]} {
      dict set sources $source_polarity $source
    }
  }

  # One gate for each polarity. The true loads get rd_v AND the inverted
  # bit from an AND2. The inverted loads get their own net OR the bit from
  # the select cell (AO22 with its inputs paired), so that they stay one
  # stage behind the root.
  foreach polarity {0 1} family {AND2 AO22} suffix {{} _n} {
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm load_polarity
      if {$load_polarity == $polarity} {
        lappend moved $iterm
        lassign [location [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    if {![dict exists $sources $polarity]} {
      error "METAL: slot $slot has no rd_v net of polarity $polarity"
    }
    set source [dict get $sources $polarity]
    set driver_place [location [[driver_of $source] getInst]]
    set count [llength $moved]
    set load_pins {}
    foreach iterm $moved {
      lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set path [lindex [find_timing_paths -through $load_pins -path_delay max -corner slow] 0]
    set slack [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    lappend requests [list $slack $slot $family $suffix $source $moved \
      [concat $driver_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
}

# The gate of the slot with the least slack takes the spare nearest to its
# driver and loads first
foreach request [lsort -real -index 0 $requests] {
  lassign $request slack slot family suffix source moved points
  set gate [take $family $points]
  set gate_out [new_net "metal_hint_clear_${slot}$suffix"]
  foreach iterm $moved {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $gate_out
  }
  if {$family eq "AND2"} {
    connect $gate A $source
    connect $gate B $flop_qn
  } else {
    connect $gate A1 $source
    connect $gate A2 $source
    connect $gate B1 $flop_q
    connect $gate B2 $flop_q
  }
  connect $gate Y $gate_out
  lappend clear_gates $gate
  puts [format "METAL hints slot %d: %s %s from %s, %d loads, %.1f ps before" $slot [$gate getName] \
    [[$gate getMaster] getName] [$source getName] [llength $moved] $slack]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Nothing is placed: only the wires of the changed nets are made again
proc route_changed {round} {
  foreach net $::nets_changed {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] 1] \
    -output_drc $::results/reports/metal_${round}_drc.rpt \
    -verbose 1
  check_antennas -report_file $::results/reports/metal_${round}_antennas.rpt
  save_stage metal_$round
  annotate_extracted metal_$round {slow fast}
  report_stage metal_$round
}

route_changed route

# ============================================================================
# Hold of the new paths
# ============================================================================

# A rewired register input below the spare base's worst hold at a corner
# gets a spare delay cell ahead of it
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
      if {$slack < $base_hold($corner) - $metal_hold_tolerance} {
        puts [format "METAL hold %s/%s %s %.1f ps" [$inst getName] $pin_name $corner $slack]
        if {[lsearch -exact $hold_inputs [list $inst $pin_name]] < 0} {
          lappend hold_inputs [list $inst $pin_name]
        }
      }
    }
  }
}

if {[llength $hold_inputs] > 0} {
  set nets_changed {}
  global_route -start_incremental -allow_congestion
  set count 0
  foreach input $hold_inputs {
    lassign $input inst pin_name
    set delay [take HB1 [location $inst]]
    set net [pin_net $inst $pin_name]
    set delayed [new_net "metal_hold_${count}_y"]
    connect $inst $pin_name $delayed
    connect $delay A $net
    connect $delay Y $delayed
    puts "METAL hold cell [$delay getName] ahead of [$inst getName]/$pin_name"
    incr count
  }
  route_changed hold
}

# Setup has no spare repair here: a change that costs the worst path more
# than the goal allows stops the stage
set setup [sta::worst_slack -max -corner slow]
puts [format "METAL worst setup slow %.1f ps (base %.1f ps)" $setup $base_setup]
if {$setup < $base_setup - $metal_setup_tolerance} {
  error [format "METAL: worst setup %.1f ps is more than %.1f ps below the base" $setup $metal_setup_tolerance]
}

puts "METAL spares used: [llength $used]"
foreach inst $used {
  lassign [location $inst] x y
  puts [format "METAL spare %-28s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
run_hook metal

# ============================================================================
# Final views
# ============================================================================

# The fill stays as the spare base left it
global_connect
check_placement -verbose

save_stage finish 1
write_verilog -remove_cells $tap_cell $results/finish.v
annotate_extracted finish {slow fast}
report_stage finish
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -corner fast -digits 1 > $results/reports/finish_hold.txt
report_checks -path_delay max -through [get_pins -of_objects [get_nets metal_fuse_dis_4_n]] \
  -group_path_count 10 -format full_clock_expanded -digits 1 > $results/reports/finish_new_bit.txt
report_check_types -max_slew -max_capacitance -violators \
  > $results/reports/finish_electrical.txt
