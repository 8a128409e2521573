# ----------------------------------------------------------------------------
# spare.tcl: spare-cell clusters on a routed top
# ----------------------------------------------------------------------------

source flow/common.tcl

set start $::env(FLOW_SPARE_START)
read_libraries {slow fast}
read_db $start/finish.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Regions
# ============================================================================

# The regions follow from the banks and the core: the strips lie outside
# the bank array, the spine between its columns and the channel between
# its rows
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
                   [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set macros {}
set bank_x {}
set bank_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                  [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  lappend macros $macro
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_x [lindex $macro 0] [lindex $macro 2]
    lappend bank_y [lindex $macro 1] [lindex $macro 3]
  }
}
set bank_x [lsort -real -unique $bank_x]
set bank_y [lsort -real -unique $bank_y]
if {[llength $bank_x] != 4 || [llength $bank_y] != 4} {
  error "SPARE: the banks do not form a two-by-two array"
}
lassign $bank_x west_x0 west_x1 east_x0 east_x1
lassign $bank_y south_y0 south_y1 north_y0 north_y1

set region_box [dict create \
  west         [list $core_x0 $core_y0 $west_x0 $north_y1] \
  spine        [list $west_x1 $core_y0 $east_x0 $north_y1] \
  channel_west [list $west_x0 $south_y1 $west_x1 $north_y0] \
  channel_east [list $east_x0 $south_y1 $east_x1 $north_y0] \
  east         [list $east_x1 $core_y0 $core_x1 $north_y1] \
  north        [list $core_x0 $north_y1 $core_x1 $core_y1]]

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
# Clusters
# ============================================================================

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    error "SPARE: no cell $master_name"
  }
  if {[$::block findInst $name] != "NULL"} {
    error "SPARE: $name is already in the design"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

set added {}
set clusters {}
foreach {region columns rows} $spare_grid {
  lassign [dict get $region_box $region] x0 y0 x1 y1
  set count 0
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
      foreach {role master} $spare_mix {
        set inst [new_cell $master ${cluster}_$role $x $y]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
    }
  }
  puts [format "SPARE region %-13s %2d clusters" $region $count]
}

# ============================================================================
# Placement and routing
# ============================================================================

# Only the spares move: every other cell is locked while they are
# legalized, and given back its own status after
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $spare_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -allow_congestion
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc $results/reports/spare_route_drc.rpt \
  -verbose 1
check_antennas -report_file $results/reports/spare_route_antennas.rpt

# ============================================================================
# Record
# ============================================================================

puts "SPARE clusters: [expr {[llength $clusters] / 4}], cells added: [llength $added]"
foreach {cluster region x y} $clusters {
  puts [format "SPARE cluster %-20s %-13s %8.3f %8.3f" $cluster $region $x $y]
}
run_hook spare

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
