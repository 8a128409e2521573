# ----------------------------------------------------------------------------
# floorplan_check.tcl: placed layout and settings against the floorplan
# ----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set layout   $::env(CHECK_LAYOUT)
set settings $::env(CHECK_SETTINGS)

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# ============================================================================
# Plan
# ============================================================================

# Pin sides and layers by port pattern, first match wins
set plan_pins(moc_bank) {
  {op_*       east  {M4 M6}}
  {rd_*       north {M5}}
  {wr_*       north {M5}}
  {clk        north {M5}}
  {rst_n      north {M5}}
  {scan_*     north {M5}}
}
set plan_pins(kunzite_moc) {
  {fill_*     west  {M4 M6}}
  {lk_*       east  {M4 M6}}
  {rn_*       south {M5 M7}}
  {*          north {M5 M7}}
}

set plan_top_layer(moc_bank)    M6
set plan_top_layer(kunzite_moc) M7

# Bank copies at the top: corner and orientation
set plan_banks {
  {u_bank0 SW R0}
  {u_bank1 NW MX}
  {u_bank2 SE MY}
  {u_bank3 NE R180}
}

set plan_utilization 0.52
set plan_utilization_margin 0.03
set plan_chains 8
set plan_sram [expr {[info exists ::env(CHECK_SRAM)] ? $::env(CHECK_SRAM) : "fakeram7_128x64"}]
set plan_sram_count(moc_bank) 8
set plan_sram_count(kunzite_moc) 4
set plan_column_width 9.0

# Outline and channels
set plan_aspect(kunzite_moc) {1.8 2.2}
set plan_die_area(moc_bank)  6650
set plan_channel_width       12.0

# A level sized from its own cells at the starting utilization is given an
# empty CHECK_DIE_AREA_UM2, and its die area is recorded with no bar
if {[info exists ::env(CHECK_DIE_AREA_UM2)]} {
  if {$::env(CHECK_DIE_AREA_UM2) eq ""} {
    unset -nocomplain plan_die_area($level)
  } else {
    set plan_die_area($level) $::env(CHECK_DIE_AREA_UM2)
  }
}

if {![info exists plan_pins($level)]} {
  puts "floorplan_check: unknown level $level"
  exit 2
}

# ============================================================================
# Layout and settings
# ============================================================================

if {![file exists $settings]} {
  puts "floorplan_check: settings $settings not found"
  exit 2
}
namespace eval flow [list source $settings]

if {![file exists $layout]} {
  puts "floorplan_check: layout $layout not found"
  exit 2
}
if {[string match *.def $layout]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A DEF holds no core area, so the reader takes the extent of the rows. The
# derivative bank has no row beside its west SRAM column, so a bank's core
# is taken as the flow sets it, the die less the rows kept clear of the
# north pins.
if {$level eq "moc_bank" && [info exists flow::north_margin_rows] && [llength [$block getRows]]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $core init [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMax] - $flow::north_margin_rows * $row_height}]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc layer_index {name} {
  scan $name M%d index
  return $index
}

# ============================================================================
# Utilization
# ============================================================================

set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f" $utilization]

# ============================================================================
# SRAMs and keep-outs
# ============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan_sram} {
    lappend srams $inst
  }
}
if {[llength $srams] != $plan_sram_count($level)} {
  miss "[llength $srams] SRAMs, plan $plan_sram_count($level)"
}

foreach name {halo_x halo_y} {
  if {[info exists flow::$name] && [set flow::$name] > 0} {
    set $name [set flow::$name]
  } else {
    miss "settings give no SRAM keep-out $name"
    set $name 0
  }
}
set keep_x [expr {round($halo_x * $dbu)}]
set keep_y [expr {round($halo_y * $dbu)}]

# A keep-out is the SRAM's outline grown by the halo
set keepouts {}
foreach sram $srams {
  set box [$sram getBBox]
  if {![$sram isPlaced]} {
    miss "SRAM [$sram getName] is not placed"
  }
  lappend keepouts [list $sram \
    [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
    [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "SRAM [$sram getName] leaves the core"
  }
}

proc overlaps {box keepout} {
  lassign $keepout sram x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Rows cut around the SRAMs hold the keep-out at every stage
set row_origins {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_origins [$box yMin] 1
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      miss "row [$row getName] runs into the keep-out of [[lindex $keepout 0] getName]"
      break
    }
  }
}

# Cells are judged once they stand on rows, after legalization
set legal 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "cells are not legalized yet, keep-outs judged by the rows alone"
}

# Port buffers, repair, the clock tree and hold repair add cells from legal
# placement on, so a legalized layout is held to the lower bound alone
if {$level eq "moc_bank"} {
  set low  [expr {$plan_utilization - $plan_utilization_margin}]
  set high [expr {$plan_utilization + $plan_utilization_margin}]
  if {![info exists flow::utilization]} {
    miss "settings give no utilization"
  } elseif {abs($flow::utilization - $plan_utilization) > 1e-6} {
    miss "utilization setting $flow::utilization, plan $plan_utilization"
  }
  if {$utilization < $low || (!$legal && $utilization > $high)} {
    miss [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
  } elseif {$legal && $utilization > $high} {
    puts [format "utilization %.3f after legal placement, over the floorplan's %.2f to %.2f" \
      $utilization $low $high]
  }
}

set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        miss "cell [$inst getName] inside the keep-out of [[lindex $keepout 0] getName]"
      }
      break
    }
  }
}
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells inside SRAM keep-outs"
}

# ============================================================================
# SRAM orientation
# ============================================================================

# Side of the instance that holds its signal pins, after orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set west 0
  set east 0
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east \
                        [expr {$y - $y0}] south [expr {$y1 - $y}] north]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    incr $nearest
  }
  set counts [list $west west $east east $south south $north north]
  return [lindex [lsort -integer -decreasing -stride 2 -index 0 $counts] 1]
}

# Free width from a side of an instance to the next SRAM or the core edge
proc free_width {inst side} {
  set box [$inst getBBox]
  switch $side {
    west  { set free [expr {[$box xMin] - [$::core xMin]}] }
    east  { set free [expr {[$::core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$::core yMin]}] }
    north { set free [expr {[$::core yMax] - [$box yMax]}] }
  }
  foreach other $::srams {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    switch $side {
      west - east {
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
          set free [expr {min($free, [$box xMin] - [$obox xMax])}]
        }
        if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
          set free [expr {min($free, [$obox xMin] - [$box xMax])}]
        }
      }
      south - north {
        if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
        if {$side eq "south" && [$obox yMax] <= [$box yMin]} {
          set free [expr {min($free, [$box yMin] - [$obox yMax])}]
        }
        if {$side eq "north" && [$obox yMin] >= [$box yMax]} {
          set free [expr {min($free, [$obox yMin] - [$box yMax])}]
        }
      }
    }
  }
  return $free
}

if {$level eq "moc_bank" && [llength $srams]} {
  # Two rows of four along the south edge, each pin edge facing a column
  set rows [lsort -unique [lmap sram $srams { [$sram getBBox] yMin }]]
  if {[llength $rows] != 2} {
    miss "SRAMs stand in [llength $rows] rows, plan 2"
  }
  set lowest [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]
  if {[microns [expr {$lowest - [$core yMin]}]] > 2 * $halo_y + 1.0} {
    miss "SRAM rows are not on the south edge"
  }
  set orients(south) {}
  set orients(north) {}
  foreach sram $srams {
    set row [expr {[[$sram getBBox] yMin] == $lowest ? "south" : "north"}]
    lappend orients($row) [$sram getOrient]
    set side [pin_side $sram]
    if {$side ni {west east}} {
      miss "SRAM [$sram getName] has its pins on the $side side"
      continue
    }
    set column [microns [free_width $sram $side]]
    if {$column < 0.9 * $plan_column_width} {
      miss [format "SRAM %s pin edge faces %.1f um, plan a column of %.1f um" \
        [$sram getName] $column $plan_column_width]
    }
  }
  foreach row {south north} {
    if {[llength [lsort -unique $orients($row)]] > 1} {
      miss "SRAMs of the $row row have orientations [lsort -unique $orients($row)]"
    }
  }
  if {[info exists flow::sram_orient]} {
    lassign $flow::sram_orient south_orient north_orient
    if {[lsort -unique $orients(south)] ne $south_orient ||
        [lsort -unique $orients(north)] ne $north_orient} {
      miss "SRAM orientations differ from the settings $flow::sram_orient"
    }
  }
}

# ============================================================================
# Outline
# ============================================================================

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.3f x %.3f um, aspect %.3f, area %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
if {[info exists plan_aspect($level)]} {
  lassign $plan_aspect($level) low high
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < $low || $aspect > $high} {
    miss [format "aspect %.3f outside %.1f to %.1f" $aspect $low $high]
  }
}
if {[info exists plan_die_area($level)]} {
  if {$die_width * $die_height > $plan_die_area($level)} {
    miss [format "die area %.1f um2 over %.0f" [expr {$die_width * $die_height}] $plan_die_area($level)]
  }
} elseif {$level eq "moc_bank"} {
  puts "die area recorded, no bar for an outline of its own"
}

# ============================================================================
# Channels between macros
# ============================================================================

# A channel is the gap between two macros that face each other with no
# third one between them. One that holds only wires, repeaters, taps and
# fill is plain and may be at most plan_channel_width wide; a wider one must
# hold logic, registers among it, so that it is a placed region.
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

proc is_repeater {master} {
  set name [$master getName]
  expr {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|TAPCELL|DECAP|FILLER)} $name]}
}

proc gap_contents {x0 y0 x1 y1} {
  set registers 0
  set logic_area 0.0
  foreach inst $::cells_by_centre {
    lassign $inst x y master area
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {![is_repeater $master]} {
        set logic_area [expr {$logic_area + $area}]
        if {[$master findMTerm CLK] ne "NULL"} {
          incr registers
        }
      }
    }
  }
  list $registers $logic_area
}

set cells_by_centre {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells_by_centre [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $master \
    [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]]
}

proc blocked {x0 y0 x1 y1 skip} {
  foreach other $::macros {
    if {$other in $skip} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

set channels 0
set widest_plain 0.0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    set region {}
    if {[$b xMin] >= [$a xMax]} {
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$y1 > $y0} {
        set region [list [$a xMax] $y0 [$b xMin] $y1]
      }
    } elseif {[$b yMin] >= [$a yMax]} {
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      if {$x1 > $x0} {
        set region [list $x0 [$a yMax] $x1 [$b yMin]]
      }
    }
    if {$region eq {} || [blocked {*}$region [list $first $second]]} {
      continue
    }
    lassign $region x0 y0 x1 y1
    set width [microns [expr {[$b xMin] >= [$a xMax] ? $x1 - $x0 : $y1 - $y0}]]
    lassign [gap_contents {*}$region] registers logic_area
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set kind [expr {$registers > 0 ? "placed" : "plain"}]
    incr channels
    puts [format "channel %s to %s: %.3f um wide, %s, %d registers, logic %.1f%%" \
      [$first getName] [$second getName] $width $kind $registers \
      [expr {$area > 0 ? 100 * $logic_area / $area : 0}]]
    if {$kind eq "plain"} {
      set widest_plain [expr {max($widest_plain, $width)}]
      if {$width > $plan_channel_width + 1e-6} {
        miss [format "plain channel %.3f um wide between %s and %s, plan at most %.0f um" \
          $width [$first getName] [$second getName] $plan_channel_width]
      }
    }
  }
}
puts [format "FIGURE widest_plain_channel_um %.3f" $widest_plain]

# ============================================================================
# Bank copies
# ============================================================================

if {$level eq "kunzite_moc"} {
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach entry $plan_banks {
    lassign $entry name corner orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "bank copy $name missing"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {$y < $middle_y ? "S" : "N"}][expr {$x < $middle_x ? "W" : "E"}]
    if {$found ne $corner} {
      miss "bank copy $name in the $found quarter, plan $corner"
    }
    if {[$inst getOrient] ne $orient} {
      miss "bank copy $name is [$inst getOrient], plan $orient"
    }
  }
}

# ============================================================================
# Pins and routing layers
# ============================================================================

set top_layer $plan_top_layer($level)
if {![info exists flow::signal_layers]} {
  miss "settings give no signal_layers"
} elseif {[lindex [split $flow::signal_layers -] end] ne $top_layer} {
  miss "signal_layers $flow::signal_layers, plan up to $top_layer"
}

proc pin_edge {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pin_misses 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach entry $plan_pins($level) {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq {}} {
    incr pin_misses
    miss "pin $name has no planned side"
    continue
  }
  lassign $rule pattern side layers
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    incr pin_misses
    miss "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      set edge [pin_edge $box]
      if {$edge ne $side || $layer ni $layers} {
        incr pin_misses
        if {$pin_misses <= 10} {
          miss "pin $name on $edge $layer, plan $side [join $layers /]"
        }
      }
    }
  }
}
if {$pin_misses > 10} {
  miss "[expr {$pin_misses - 10}] more pins off their side or layer"
}

# Wires already routed stay at or below the top layer
set high_wires 0
set limit [layer_index $top_layer]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_index [$layer getName]] > $limit} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  miss "$high_wires nets routed above $top_layer"
}

# ============================================================================
# Spare cells
# ============================================================================

# A spare is unused while its output is open, and then every input must be
# on its cluster's tie net. A used spare drives logic and keeps no input on
# a tie net. A cluster is complete when its tie cell and one cell of every
# role of the mix are placed, none used and all tied.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spare_layout [info exists flow::spare_mix]
set unused_spares {}
set unused_flops {}
set used_flops {}

if {$spare_layout} {
  foreach name {spare_tie_cell spare_plan_clusters spare_plan_distance} {
    if {![info exists flow::$name]} {
      miss "settings give spare_mix but no $name"
    }
  }
  set roles [dict create]
  foreach {role master} $flow::spare_mix {
    dict set roles $role $master
  }
  dict set roles tie [expr {[info exists flow::spare_tie_cell] ? $flow::spare_tie_cell : "TIELO*"}]
  set plan_clusters [expr {[info exists flow::spare_plan_clusters] ? $flow::spare_plan_clusters : {}}]

  # Regions. At the top these are the strips west and east of the bank
  # array, the spine between its columns, the channel between its rows
  # (both halves) and the strip north of it. In the bank they are the unpack
  # column east of each SRAM pair, as deep as the SRAM rows, and the band
  # north of the SRAMs.
  set regions {}
  if {$level eq "kunzite_moc"} {
    set bank_x {}
    set bank_y {}
    foreach entry $plan_banks {
      set inst [$block findInst [lindex $entry 0]]
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend bank_x [$box xMin] [$box xMax]
        lappend bank_y [$box yMin] [$box yMax]
      }
    }
    set bank_x [lsort -integer -unique $bank_x]
    set bank_y [lsort -integer -unique $bank_y]
    if {[llength $bank_x] != 4 || [llength $bank_y] != 4} {
      miss "the bank copies form no two-by-two array, so the spare regions are unknown"
    } else {
      lassign $bank_x west_x0 west_x1 east_x0 east_x1
      lassign $bank_y south_y0 south_y1 north_y0 north_y1
      set regions [list \
        west    [list [$core xMin] [$core yMin] $west_x0 $north_y1] \
        spine   [list $west_x1 [$core yMin] $east_x0 $north_y1] \
        channel [list $west_x0 $south_y1 $west_x1 $north_y0] \
        channel [list $east_x0 $south_y1 $east_x1 $north_y0] \
        east    [list $east_x1 [$core yMin] [$core xMax] $north_y1] \
        north   [list [$core xMin] $north_y1 [$core xMax] [$core yMax]]]
    }
  } elseif {![llength $srams]} {
    miss "the bank holds no SRAMs, so the spare regions are unknown"
  } else {
    set sram_y0 [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]
    set sram_y1 [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]]
    foreach x0 [lsort -integer -unique [lmap sram $srams { [$sram getBBox] xMax }]] {
      set x1 [$core xMax]
      foreach sram $srams {
        set left [[$sram getBBox] xMin]
        if {$left >= $x0 && $left < $x1} {
          set x1 $left
        }
      }
      if {$x1 > $x0} {
        lappend regions column [list $x0 $sram_y0 $x1 $sram_y1]
      }
    }
    lappend regions north [list [$core xMin] $sram_y1 [$core xMax] [$core yMax]]
  }

  proc region_of {x y} {
    foreach {name box} $::regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
    return ""
  }

  # Cells by cluster and role
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set cluster ""
    dict for {role master} $roles {
      set prefix [string range $name 0 end-[string length "_$role"]]
      if {[string match "*_$role" $name] && [regexp {^spare_[a-z_]+_[0-9]+$} $prefix]} {
        set cluster $prefix
        break
      }
    }
    if {$cluster eq ""} {
      miss "spare cell $name fits no role of the mix"
      continue
    }
    if {[dict exists $clusters $cluster $role]} {
      miss "$cluster holds two cells of role $role"
      continue
    }
    set expected [dict get $roles $role]
    if {![string match $expected [[$inst getMaster] getName]]} {
      miss "spare $name is [[$inst getMaster] getName], the mix gives $expected"
    }
    dict set clusters $cluster $role $inst
  }

  # Ties and use of every cluster
  foreach {region box} $regions {
    set placed($region) 0
    set complete($region) 0
    set used_clusters($region) 0
  }
  set complete_points {}
  set placed_points {}
  set used_cells 0
  dict for {cluster cells} $clusters {
    set whole 1
    set tied 1
    set used 0
    set tie_net NULL
    if {![dict exists $cells tie]} {
      miss "$cluster has no tie cell"
      set whole 0
    } else {
      set tie [dict get $cells tie]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      if {![tie_driven $tie_net]} {
        miss "tie cell [$tie getName] drives no net"
        set tie_net NULL
        set tied 0
      }
    }

    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $cells {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }

    foreach role [dict keys $roles] {
      if {$role eq "tie"} {
        continue
      }
      if {![dict exists $cells $role]} {
        miss "$cluster has no cell of role $role"
        set whole 0
        continue
      }
      set inst [dict get $cells $role]
      set name [$inst getName]
      if {[drives_load $inst]} {
        set used 1
        incr used_cells
        if {$role eq "flop"} {
          lappend used_flops $name
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {$net eq "NULL"} {
            miss "used spare $name has input $pin open"
          } elseif {[tie_driven $net]} {
            miss "used spare $name keeps input $pin on tie net [$net getName]"
          }
        }
        continue
      }
      dict set unused_spares $name 1
      if {$role eq "flop"} {
        lappend unused_flops $name
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          set tied 0
          miss "unused spare $name has input [[$iterm getMTerm] getName] on\
            [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on its tie net"
        }
      }
    }
    if {[dict exists $cells tie]} {
      dict set unused_spares [[dict get $cells tie] getName] 1
    }

    # Place by the centre of the cluster's cells
    set count [dict size $cells]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set region [region_of $x $y]
    regexp {^spare_([a-z_]+)_[0-9]+$} $cluster -> named
    regsub {^channel_(west|east)$} $named channel named
    if {$region eq ""} {
      miss [format "%s at (%.1f, %.1f) um lies in no spare region" $cluster [microns $x] [microns $y]]
      continue
    }
    if {$region ne $named} {
      miss "$cluster is named for the $named region but lies in the $region region"
    }
    if {$whole} {
      incr placed($region)
      lappend placed_points $x $y
    }
    if {$used} {
      incr used_clusters($region)
    } elseif {$whole && $tied} {
      incr complete($region)
      lappend complete_points $x $y
    }
  }

  # Clusters against the plan. A metal ECO uses some spares, so each region
  # is held to its planned count in placed clusters, and to the plan less
  # its clusters with a used spare in complete ones.
  set total_placed 0
  set total_complete 0
  foreach {region planned} $plan_clusters {
    if {![info exists placed($region)]} {
      miss "spare plan names region $region, which the floorplan lacks"
      continue
    }
    incr total_placed $placed($region)
    incr total_complete $complete($region)
    set expected [expr {$planned - $used_clusters($region)}]
    puts [format "spare region %-7s %2d placed, %2d complete, %d used, plan %d" \
      $region $placed($region) $complete($region) $used_clusters($region) $planned]
    puts "FIGURE spare_clusters_placed_$region $placed($region)"
    puts "FIGURE spare_clusters_complete_$region $complete($region)"
    if {$placed($region) < $planned} {
      miss "region $region holds $placed($region) spare clusters, plan $planned"
    }
    if {$complete($region) < $expected} {
      miss "region $region holds $complete($region) complete spare clusters,\
        plan $planned less $used_clusters($region) used"
    }
  }
  puts "FIGURE spare_clusters_placed $total_placed"
  puts "FIGURE spare_clusters_complete $total_complete"
  puts "FIGURE spare_cells_used $used_cells"
  puts "FIGURE spare_flops_unused [llength $unused_flops]"

  # Manhattan distance from every register of the layout to the nearest
  # cluster, since wires run in x and y. Clock gates are not registers, and
  # unused spares are none either. The plan's bound holds for the clusters
  # as placed. Once a change has used spares, the distance to the nearest
  # complete cluster is what the next change has, and is reported.
  set registers 0
  set farthest(placed) 0
  set farthest(complete) 0
  set farthest_name(placed) ""
  set farthest_name(complete) ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {[dict exists $unused_spares [$inst getName]]} {
      continue
    }
    incr registers
    lassign [centre $inst] x y
    foreach kind {placed complete} {
      set nearest ""
      foreach {cx cy} [set ${kind}_points] {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest > $farthest($kind)} {
        set farthest($kind) $nearest
        set farthest_name($kind) [$inst getName]
      }
    }
  }
  foreach kind {placed complete} {
    set farthest($kind) [microns $farthest($kind)]
  }
  if {![llength $placed_points]} {
    miss "no spare cluster"
  } elseif {![llength $complete_points]} {
    miss "no complete spare cluster"
  } elseif {[info exists flow::spare_plan_distance]} {
    puts [format "farthest of %d registers from a cluster: %s, %.1f um" \
      $registers $farthest_name(placed) $farthest(placed)]
    puts [format "farthest of %d registers from a complete cluster: %s, %.1f um" \
      $registers $farthest_name(complete) $farthest(complete)]
    if {$farthest(placed) > $flow::spare_plan_distance} {
      miss [format "register %s stands %.1f um from the nearest spare cluster, plan %.1f um" \
        $farthest_name(placed) $farthest(placed) $flow::spare_plan_distance]
    }
    if {$used_cells == 0 && $farthest(complete) > $flow::spare_plan_distance} {
      miss [format "register %s stands %.1f um from the nearest complete spare cluster, plan %.1f um" \
        $farthest_name(complete) $farthest(complete) $flow::spare_plan_distance]
    }
  }
  puts [format "FIGURE spare_register_distance_um %.1f" $farthest(placed)]
  puts [format "FIGURE spare_register_distance_complete_um %.1f" $farthest(complete)]
}

# ============================================================================
# Scan chains
# ============================================================================

# Next chain element after a net: a flop's scan input, a lockup latch, a
# bank copy's scan input or a scan output, through buffers and inverters.
# Repair after the tree drives some flop outputs with clock inverters
# (CKINVDC), which a final layout's chains pass through.
proc chain_next {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match {scan_in*} $pin] && [[$inst getMaster] isBlock]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|AND2)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A flop whose clock is tied low is an unused spare, on no chain and not
# counted among the scan flops
set scan_flops 0
set tied_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [tie_driven [$clock getNet]]} {
    lappend tied_clock [$inst getName]
    continue
  }
  incr scan_flops
}

set chained 0
set chains_found 0
set on_chain {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    miss "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  for {set step 0} {$step < 1000000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set ended "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set ended "reaches [$object getName]"
      } else {
        set ended ok
      }
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set out [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      continue
    }
    if {$kind eq "flop"} {
      incr length
      dict set on_chain [$object getName] 1
    }
    set net [output_net $object]
  }
  if {$ended ne "ok"} {
    miss "scan chain $chain broken: $ended"
    continue
  }
  if {$length == 0} {
    miss "scan chain $chain holds no flop"
    continue
  }
  incr chains_found
  incr chained $length
  puts "scan chain $chain: $length flops"
  puts "FIGURE scan_chain${chain}_length $length"
}
if {![info exists flow::scan_chains] || $flow::scan_chains != $plan_chains} {
  miss "settings do not give $plan_chains scan chains"
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops on the chains"
}

# Spare flops: those with a tied clock must be exactly the unused spares,
# and a used spare flop must be on a chain
puts "spare flops off the chains, clock tied low: [llength $tied_clock]"
puts "FIGURE scan_spare_flops [llength $tied_clock]"
if {[llength $tied_clock] != [llength $unused_flops]} {
  miss "[llength $tied_clock] flops have their clock tied low, [llength $unused_flops] spare flops are unused"
}
foreach name $tied_clock {
  if {$name ni $unused_flops} {
    miss "flop $name has its clock tied low but is no unused spare"
  }
}
foreach name $unused_flops {
  if {$name ni $tied_clock} {
    miss "unused spare flop $name has no tied clock"
  }
}
foreach name $used_flops {
  if {![dict exists $on_chain $name]} {
    miss "used spare flop $name is on no scan chain"
  }
}

# ============================================================================
# Result
# ============================================================================

puts [format "FIGURE utilization_pct %.1f" [expr {100 * $utilization}]]
puts "FIGURE scan_chains $chains_found"
puts "FIGURE floorplan_misses $misses"
exit [expr {$misses ? 1 : 0}]
