# ----------------------------------------------------------------------------
# floorplan.tcl: die, SRAM columns and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $results/synth.v
link_design [expr {[info exists top_module] ? $top_module : $design}]
read_sdc $sdc_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# ============================================================================
# Die
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match $sram_pattern [$inst getName]]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# The width follows from the columns, the core's height from the
# utilization, and the die adds the rows kept clear of the north pins
set column_pitch [expr {$sram_width + $column_width}]
set die_width    [expr {ceil($sram_columns * $column_pitch / $site_width) * $site_width}]
set core_height  [expr {($cell_area + $macro_area) / $utilization / $die_width}]
set core_height  [expr {ceil($core_height / $row_height) * $row_height}]
set least_height [expr {$sram_rows * $sram_height + 2 * $halo_y + $row_height}]
if {$core_height < $least_height} {
  set core_height [expr {ceil($least_height / $row_height) * $row_height}]
}
set die_height   [expr {$core_height + $north_margin_rows * $row_height}]

# A later base keeps the frozen outline, whatever its cells add up to
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  set core_height [expr {$die_height - $north_margin_rows * $row_height}]
}

puts [format "cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

# The rows stop short of the north edge, because the M5 input pins there
# leave no room for the grid's vias to a rail at the die edge
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $core_height]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# SRAM columns
# ============================================================================

# Each SRAM is mirrored so that its pin edge faces east into its own unpack
# column, and the two rows are turned against each other so that their
# address and control pins meet in the middle. The turned row stands one
# and a half M4 pitches higher, so that its pins land on tracks and the two
# rows keep their M4 spacing.
foreach name $srams {
  regexp {u_slot([0-9]+)} $name -> slot
  set column [expr {$slot / $sram_rows}]
  set row    [expr {$slot % $sram_rows}]
  set x [expr {round($column * $column_pitch / $site_width) * $site_width}]
  set y [expr {$row * ($sram_height + $sram_row_gap)}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [lindex $sram_orient $row] -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# ============================================================================
# Pins
# ============================================================================

# Spreads pins evenly over a stretch of one edge, each on the nearest free
# track of its layer; the layers take turns.
proc place_pin_row {pins edge layers from to} {
  global block tech dbu pin_length die_width die_height
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid  [$block findTrackGrid $layer]
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set track [expr {round($along * $dbu)}]
    foreach candidate $tracks {
      if {$candidate >= $track && ![info exists ::taken([$layer getName],$candidate)]} {
        set track $candidate
        break
      }
    }
    set ::taken([$layer getName],$track) 1
    set along [expr {double($track) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      east  { set location [list $die_width $along]; set size [list $pin_length $width] }
      west  { set location [list 0 $along];          set size [list $pin_length $width] }
      north { set location [list $along $die_height]; set size [list $width $pin_length] }
      south { set location [list $along 0];           set size [list $width $pin_length] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The set index is as wide as the read index port
set index_width [llength [get_ports rd_set*]]

# North: the line of each slot above its own column, one scan chain end
# pair beside it, and the read, write and clock controls in the middle
set slot_width [expr {[llength [get_ports wr_line*]] / [llength $srams]}]
set north {}
for {set column 0} {$column < $sram_columns} {incr column} {
  if {$column == $sram_columns / 2} {
    lappend north clk rst_n rd_valid rd_hold {*}[bus rd_set 0 [expr {$index_width - 1}]] \
      wr_valid {*}[bus wr_set 0 [expr {$index_width - 1}]] scan_en
  }
  for {set row 0} {$row < $sram_rows} {incr row} {
    set slot [expr {$column * $sram_rows + $row}]
    lappend north "scan_in\[$slot\]" "scan_out\[$slot\]"
    lappend north {*}[bus wr_line [expr {$slot * $slot_width}] \
      [expr {($slot + 1) * $slot_width - 1}]]
  }
}
place_pin_row $north north $north_layers 0.5 [expr {$die_width - 0.5}]

# East: ops of the south SRAM row low, of the north row high, each op
# beside the row that it comes from
set op_width [expr {[llength [get_ports op_data*]] / [llength $srams]}]
set east {}
for {set row 0} {$row < $sram_rows} {incr row} {
  for {set column 0} {$column < $sram_columns} {incr column} {
    set slot [expr {$column * $sram_rows + $row}]
    lappend east {*}[bus op_data [expr {$slot * $op_width}] \
      [expr {($slot + 1) * $op_width - 1}]]
  }
  if {$row == 0} {
    lappend east op_valid
  }
}
place_pin_row $east east $east_layers 0.3 [expr {$die_height - 0.3}]

# A port added in a later release takes the free north track nearest to a
# kept pin of its interface, so that every kept pin stays where it was
if {[info exists added_pins]} {
  foreach {pin beside} $added_pins {
    set kept [lindex [[$block findBTerm $beside] getBPins] 0]
    set box [lindex [$kept getBoxes] 0]
    set layer [$box getTechLayer]
    set grid [$block findTrackGrid $layer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest {}
    foreach candidate [$grid getGridX] {
      if {[info exists ::taken([$layer getName],$candidate)]} {
        continue
      }
      if {$nearest eq {} || abs($candidate - $x) < abs($nearest - $x)} {
        set nearest $candidate
      }
    }
    set ::taken([$layer getName],$nearest) 1
    set width [expr {double([$layer getWidth]) / $dbu}]
    place_pin -pin_name $pin -layer [$layer getName] \
      -location [list [expr {double($nearest) / $dbu}] $die_height] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
  }
}

# Every port must have a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no place"
}

save_stage floorplan
