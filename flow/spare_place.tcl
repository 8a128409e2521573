# ----------------------------------------------------------------------------
# spare_place.tcl: repair, legal placement and spare clusters
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
estimate_parasitics -placement
report_stage scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Regions
# ============================================================================

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] \
              [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_of $inst]
  }
}

# Each region is a list of boxes. At the top the strips lie outside the
# bank array, the spine between its columns and the channel between its
# rows. In the bank each unpack column lies east of its SRAM pair, and the
# band of input registers north of the SRAMs.
set region_boxes [dict create]
if {[info exists bank_master]} {
  set bank_x {}
  set bank_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend bank_x $x0 $x1
      lappend bank_y $y0 $y1
    }
  }
  set bank_x [lsort -real -unique $bank_x]
  set bank_y [lsort -real -unique $bank_y]
  if {[llength $bank_x] != 4 || [llength $bank_y] != 4} {
    error "SPARE: the banks do not form a two-by-two array"
  }
  lassign $bank_x west_x0 west_x1 east_x0 east_x1
  lassign $bank_y south_y0 south_y1 north_y0 north_y1
  dict set region_boxes west         [list [list $core_x0 $core_y0 $west_x0 $north_y1]]
  dict set region_boxes spine        [list [list $west_x1 $core_y0 $east_x0 $north_y1]]
  dict set region_boxes channel_west [list [list $west_x0 $south_y1 $west_x1 $north_y0]]
  dict set region_boxes channel_east [list [list $east_x0 $south_y1 $east_x1 $north_y0]]
  dict set region_boxes east         [list [list $east_x1 $core_y0 $core_x1 $north_y1]]
  dict set region_boxes north        [list [list $core_x0 $north_y1 $core_x1 $core_y1]]
} else {
  set sram_top $core_y0
  set columns {}
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro x0 y0 x1 y1
    set sram_top [expr {max($sram_top, $y1)}]
    lappend columns $x1
  }
  set columns [lsort -real -unique $columns]
  set column_boxes {}
  foreach x0 $columns {
    set x1 $core_x1
    foreach macro $macros {
      set left [lindex $macro 0]
      if {$left > $x0 && $left < $x1} {
        set x1 $left
      }
    }
    lappend column_boxes [list $x0 $core_y0 $x1 $sram_top]
  }
  dict set region_boxes column $column_boxes
  dict set region_boxes north  [list [list $core_x0 $sram_top $core_x1 $core_y1]]
}

proc inside_macro {x y} {
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Repair
# ============================================================================

buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring

# ============================================================================
# Clusters
# ============================================================================

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    error "SPARE: no cell $master_name"
  }
  if {[$::block findInst $name] != "NULL"} {
    error "SPARE: $name is already in the design"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clusters take free sites near their points once the logic is legal,
# so that they move no cell of the design. The flops stay free of
# dont_touch, because the clock tree builder stops on a register that it
# may not touch. Their clock is tied low, so the tree leaves them out.
set added 0
set clusters {}
foreach {region columns rows} $spare_grid {
  set count 0
  foreach box [dict get $region_boxes $region] {
    lassign $box x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      foreach column $columns {
        set x [expr {$x0 + $column * ($x1 - $x0)}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        if {[inside_macro $x $y]} {
          continue
        }
        set cluster [format "spare_%s_%02d" $region $count]
        incr count
        lappend clusters $cluster $region $x $y

        # Inputs low from the cluster's own tie cell, outputs open
        set tie [new_cell $spare_tie_cell ${cluster}_tie $x $y]
        set tie_net [odb::dbNet_create $block ${cluster}_low]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        incr added
        foreach {role master} $spare_mix {
          set inst [new_cell $master ${cluster}_$role $x $y]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
          }
          incr added
        }
      }
    }
  }
  puts [format "SPARE region %-13s %2d clusters" $region $count]
}
puts "SPARE clusters: [expr {[llength $clusters] / 4}], cells added: $added"
foreach {cluster region x y} $clusters {
  puts [format "SPARE cluster %-20s %-13s %8.3f %8.3f" $cluster $region $x $y]
}

# Only the spares move: every other cell is locked while they are
# legalized, and given back its own status after
set locked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $spare_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
save_stage detail_place 1
