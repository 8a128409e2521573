# ----------------------------------------------------------------------------
# top_scan_stitch.tcl: top chains through the banks with lockup latches
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# The channel region has placed W1. Repairs from here on need the channel's
# rows for the repeaters of its buses, which the region would close to
# them, so the region goes and W1 stays where it stands.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Order of the top's own segments
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "top scan flops $count in $scan_chains chains"

# Segment k takes the k-th strip from the west, south through its west
# half and back north through its east half, in bands of eight rows
set band [expr {8 * 0.27 * $dbu}]
proc serpentine {flops band southward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc ends_badly {inst} {
  foreach pattern $::scan_no_end {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Flops on the AXI clock, whose tree runs on behind the divider, come first
# in each segment: a bit then only ever passes from the later tree to the
# earlier one, which holds by itself, and the divider's output, a clock,
# never has to be padded for hold
set late_flops [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {"axi_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    dict set late_flops [file dirname [get_full_name $pin]] 1
  }
}
proc late_first {order} {
  set late  {}
  set early {}
  foreach flop $order {
    if {[dict exists $::late_flops [plain_name [lindex $flop 0]]]} {
      lappend late $flop
    } else {
      lappend early $flop
    }
  }
  concat $late $early
}

set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set order [late_first [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]]

  # A segment must not end on the first stage of a synchronizer
  set end [llength $order]
  while {$end > 0 && [ends_badly [lindex $order [expr {$end - 1}] 0]]} {
    incr end -1
  }
  if {$end > 0 && $end < [llength $order]} {
    set flop [lindex $order [expr {$end - 1}]]
    set order [lreplace $order [expr {$end - 1}] [expr {$end - 1}]]
    lappend order $flop
  }
  lappend segments $order
}

# ============================================================================
# Lockup latches
# ============================================================================

# Every entry into a bank gets a latch that is open while clk is low, so
# the bank takes the bit half a cycle later and the insertion delays of the
# two levels cannot race. The chain leaves u_bank3 straight to its port,
# since a latch there would launch at mid-cycle into the port's
# functional budget.
set latch_master [$db findMaster $lockup_latch]
set clock_net    [[$block findBTerm clk] getNet]
set scan_gate_master [$db findMaster $scan_out_gate]
set scan_en_net  [[$block findBTerm scan_en] getNet]

# lockup NAME, D, Q, PLACE: a latch between two nets, beside a pin's box
proc lockup {name d q place} {
  global block latch_master clock_net
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm D] connect $d
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $q
  $latch setLocation [expr {([$place xMin] + [$place xMax]) / 2}] \
    [expr {([$place yMin] + [$place yMax]) / 2}]
  $latch setPlacementStatus PLACED
}

# ============================================================================
# Stitch
# ============================================================================

# The netlist runs each chain port to port through the banks. The top's
# segment goes in ahead of u_bank0, and a latch ahead of every bank.
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set chain 0
foreach order $segments {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    # A flop whose clock leaves the tree early hands its bit on through a
    # latch beside it (settings: scan_lockup_after), so that the next flop,
    # clocked later, takes it half a cycle later
    if {[info exists scan_lockup_after]} {
      foreach pattern $scan_lockup_after {
        if {[string match $pattern [plain_name $inst]]} {
          set latched [odb::dbNet_create $block scan_lockup_early_${chain}_q]
          lockup scan_lockup_early_$chain $previous $latched [$inst getBBox]
          set previous $latched
          puts "chain $chain: latch after [plain_name $inst]"
          break
        }
      }
    }
  }

  # Each bank's scan input is gated with scan_en after its latch, so that
  # in functional mode it reads 0 as in the RTL
  foreach name $banks {
    set bank   [$block findInst $name]
    set input  [$bank findITerm "scan_in\[$chain\]"]
    set latched [odb::dbNet_create $block scan_lockup_${name}_${chain}_q]
    set gated  [odb::dbNet_create $block scan_in_gated_${name}_${chain}]
    $input disconnect
    $input connect $gated
    lockup scan_lockup_${name}_$chain $previous $latched [$input getBBox]
    set gate [odb::dbInst_create $block $scan_gate_master scan_in_gate_${name}_$chain]
    [$gate findITerm A] connect $latched
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $gated
    set box [$input getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED

    set output [$bank findITerm "scan_out\[$chain\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_out_${name}_${chain}]
      $output connect $previous
    }
  }

  # The chain ends on data registers that no reset reaches, so the port is
  # gated with scan_en and reads 0 in functional mode, as in the RTL
  set constant [$scan_out getNet]
  $scan_out disconnect
  if {$constant ne "NULL" && [llength [$constant getITerms]] <= 1} {
    foreach iterm [$constant getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $constant
  }
  set gated [odb::dbNet_create $block [$scan_out getName]]
  $scan_out connect $gated
  set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated
  set port_box [$scan_out getBBox]
  $gate setLocation [$port_box xMin] [expr {[$port_box yMin] - 2000}]
  $gate setPlacementStatus PLACED

  puts [format "chain %d: %d top flops, from %s to %s, then %s" $chain [llength $order] \
    [plain_name [lindex $order 0 0]] [plain_name [lindex $order end 0]] [join $banks " "]]
  incr chain
}

# Tie cells whose constant the stitch replaced
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Nets that the stitch left without a load or a driver
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} &&
      [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

save_stage scan_stitch 1
write_verilog -remove_cells $tap_cell $results/scan_stitch.v
