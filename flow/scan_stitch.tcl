# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Order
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
puts "scan flops $count in $scan_chains chains"

# Chain k takes the k-th strip from the west, under its own pins on the
# north edge. It runs south through the west half of the strip and back
# north through the east half, in bands of eight rows.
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
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]

  # A chain must not end on the first stage of a synchronizer
  set end [llength $order]
  while {$end > 0 && [ends_badly [lindex $order [expr {$end - 1}] 0]]} {
    incr end -1
  }
  if {$end > 0 && $end < [llength $order]} {
    set flop [lindex $order [expr {$end - 1}]]
    set order [lreplace $order [expr {$end - 1}] [expr {$end - 1}]]
    lappend order $flop
  }
  lappend chains $order
}

# ============================================================================
# Stitch
# ============================================================================

# The scan outputs are tied low in the netlist. Each port moves to the
# last flop of its chain, and the cells that tied it are removed.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          remove_unloaded [$iterm getInst]
        }
      }
    }
  }
}

set chain 0
foreach order $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tied [$scan_out getNet]
  set drivers {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $tied
  }
  foreach driver $drivers {
    remove_unloaded $driver
  }

  puts [format "chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  incr chain
}

save_stage scan_stitch 1
write_verilog -remove_cells $tap_cell $results/scan_stitch.v
