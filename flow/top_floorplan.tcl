# ----------------------------------------------------------------------------
# top_floorplan.tcl: top die, bank array, strips and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $results/synth.v
link_design $top_module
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
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc round_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Netlist names keep the escapes of the hierarchy's separators
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc master_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ============================================================================
# Units
# ============================================================================

# Registers and clock gates belong to the unit whose pattern names them
# first. Logic belongs to the first unit whose registers it feeds, so W1's
# own cone stays with the fill unit and only W1 goes to the channel.
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

set units [dict keys $unit_patterns]
foreach unit $units {
  set members($unit) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_sequential $inst]} {
    continue
  }
  set name [plain_name $inst]
  foreach unit $units {
    set found 0
    foreach pattern [dict get $unit_patterns $unit] {
      if {[string match $pattern $name]} {
        set found 1
        break
      }
    }
    if {$found} {
      lappend members($unit) $inst
      set owner([$inst getName]) $unit
      break
    }
  }
}

foreach unit $units {
  set seeds $members($unit)
  if {$unit eq "fill"} {
    lappend seeds {*}$members(channel)
  }
  if {$unit eq "channel"} {
    continue
  }
  while {[llength $seeds]} {
    set seeds [lassign $seeds inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[info exists owner($name)] || [is_sequential $source]} {
          continue
        }
        set owner($name) $unit
        lappend members($unit) $source
        lappend seeds $source
      }
    }
  }
}

foreach unit $units {
  set area($unit) 0.0
  foreach inst $members($unit) {
    set area($unit) [expr {$area($unit) + [master_area $inst]}]
  }
  puts [format "unit %-8s %6d cells %8.1f um2" $unit [llength $members($unit)] $area($unit)]
}

# ============================================================================
# Die
# ============================================================================

set bank_lib   [[ord::get_db] findMaster $bank_master]
set bank_width  [microns [$bank_lib getWidth]]
set bank_height [microns [$bank_lib getHeight]]

set tags [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $tag_pattern [plain_name $inst]] ? [$inst getName] : [continue]}
}]]
set tag_lib    [[$block findInst [lindex $tags 0]] getMaster]
set tag_width  [microns [$tag_lib getWidth]]
set tag_height [microns [$tag_lib getHeight]]

# The channel may grow by one common period of the M4 and M6 tracks, so
# that the turned banks find an origin with every pin on a track
set channel      [expr {$channel_height + $track_period}]
set strip_height [round_up [expr {2 * $bank_height + $channel}] $row_height]

set fill_width [expr {$area(fill) / $strip_utilization / $strip_height}]
set fill_width [round_up [expr {max($fill_width, $least_fill_strip)}] $track_step]

# The tag column stands a plain channel away from the east banks. The lookup
# logic takes that channel and the room between the two tag stacks, level
# with the centre channel.
set lookup_width [round_up [expr {$tag_width + $tag_channel}] $track_step]
if {$lookup_width - $tag_width > $plain_channel} {
  error "the channel beside the tag SRAMs is wider than $plain_channel um"
}

set rename_pins  [llength [get_ports rn_*]]
set spine_width  [expr {$area(spine) / $strip_utilization / (2 * $bank_height)}]
set spine_width  [expr {max($spine_width, $rename_pins * $rn_pin_step + 2 * $rn_pin_margin, $least_spine)}]
set spine_width  [round_up $spine_width $track_step]

set core_width   [expr {$fill_width + 2 * $bank_width + $spine_width + $lookup_width}]
set north_height [expr {$area(north) / $strip_utilization / $core_width}]
set north_height [round_up [expr {max($north_height, $least_north_rows * $row_height)}] $row_height]

set frozen_width [round_up $core_width $site_width]
set die_width    [expr {$frozen_width + $east_strip}]
set die_height   [expr {$strip_height + $north_height}]

puts [format "strips: fill %.3f, spine %.3f, lookup %.3f, north %.3f, channel %.3f um" \
  $fill_width $spine_width $lookup_width $north_height $channel]
puts [format "die %.3f x %.3f um, revision B %.3f wide" $die_width $die_height $frozen_width]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
if {$m4_half_grid} {
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.036 -y_pitch 0.048
}

# ============================================================================
# Bank array
# ============================================================================

set spine_west [expr {$fill_width + $bank_width}]
set spine_east [expr {$spine_west + $spine_width}]

# The north banks are turned about the x axis: their origin is the first
# one past the channel at which every horizontal pin meets a track
set bank_pins {}
foreach mterm [$bank_lib getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend bank_pins [list [$block findTrackGrid $layer] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
proc pins_on_tracks {origin} {
  foreach pin $::bank_pins {
    lassign $pin grid centre
    set turned [expr {$origin + [$::bank_lib getHeight] - $centre}]
    if {[lsearch -integer -sorted [$grid getGridY] $turned] < 0} {
      return 0
    }
  }
  return 1
}
set first [expr {round(($bank_height + $channel_height) * $dbu)}]
set north_origin ""
for {set origin $first} {$origin <= $first + round($track_period * $dbu)} {incr origin} {
  if {[pins_on_tracks $origin]} {
    set north_origin $origin
    break
  }
}
if {$north_origin eq ""} {
  error "no origin puts the turned banks' pins on tracks"
}
set north_row [microns $north_origin]
puts [format "north banks at y %.3f, channel %.3f um" $north_row [expr {$north_row - $bank_height}]]

foreach {name corner orient} $bank_places {
  set x [expr {[string index $corner 1] eq "W" ? $fill_width : $spine_east}]
  set y [expr {[string index $corner 0] eq "S" ? 0 : $north_row}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

proc off_track_pins {inst} {
  set count [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set grid  [$::block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -integer -sorted $tracks $centre] < 0} {
        dict incr count [$layer getName]
      }
    }
  }
  return $count
}
foreach {name corner orient} $bank_places {
  puts "bank $name $corner $orient, pins off track: [off_track_pins [$block findInst $name]]"
}

# ============================================================================
# Tag SRAMs
# ============================================================================

# Flush with revision B's east edge, so revision A keeps them in place
set tag_x [expr {$frozen_width - $tag_width}]
set south_y 0.0
set north_y [round_up $north_row 0.048]
foreach name $tags {
  regexp {u_tag([0-9]+)} $name -> way
  if {$way % 2} {
    set y $north_y
    set north_y [expr {$north_y + $tag_height + $tag_gap}]
  } else {
    set y $south_y
    set south_y [expr {$south_y + $tag_height + $tag_gap}]
  }
  place_macro -macro_name $name -location [list $tag_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}
if {$south_y - $tag_gap > $bank_height || $north_y - $tag_gap > $strip_height} {
  error "tag SRAMs do not fit beside the banks"
}

# ============================================================================
# Centre channel
# ============================================================================

# W1 is held in the channel, next to the input edges of all four banks.
# The placer closes a region that holds cells to every other cell, so the
# other units keep to their strips by their pins and macros alone, and
# repeaters of the channel's buses stand in the spine.
set lookup_west [expr {$frozen_width - $lookup_width}]
set region [odb::dbRegion_create $block centre_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($fill_width * $dbu)}] [expr {round($bank_height * $dbu)}] \
  [expr {round($lookup_west * $dbu)}] [expr {round($north_row * $dbu)}]
foreach inst $members(channel) {
  $region addInst $inst
}

# ============================================================================
# Pins
# ============================================================================

# Straps of the grid reach the die edge, so pins keep clear of them
proc strap_keepout {layer} {
  set name [string tolower [$layer getName]]
  if {![info exists ::${name}_pitch]} {
    return {}
  }
  set width   [set ::${name}_width]
  set spacing [set ::${name}_spacing]
  set pitch   [set ::${name}_pitch]
  set offset  [set ::${name}_offset]
  set margin  [expr {$spacing + double([$layer getWidth]) / $::dbu}]

  # The grid puts a strap's centre at its offset. A layout that keeps its
  # pins clear of the straps as drawn leaves room for every strap's via down
  # to the bottom row's rail under the pins.
  set shift 0.0
  if {[info exists ::strap_keepout_centred] && $::strap_keepout_centred} {
    set shift [expr {$width / 2}]
  }
  set boxes {}
  for {set start [expr {$offset - $shift}]} {$start < max($::die_width, $::die_height)} {set start [expr {$start + $pitch}]} {
    foreach left [list $start [expr {$start + $width + $spacing}]] {
      lappend boxes [expr {round(($left - $margin) * $::dbu)}] \
                    [expr {round(($left + $width + $margin) * $::dbu)}]
    }
  }
  return $boxes
}

proc track_free {layer track edge} {
  if {[info exists ::taken([$layer getName],$track)]} {
    return 0
  }
  if {[list $edge [$layer getName]] in $::strap_free_edges} {
    return 1
  }
  foreach {low high} $::keepout([$layer getName]) {
    if {$track > $low && $track < $high} {
      return 0
    }
  }
  return 1
}

foreach layer_name {M4 M5 M6 M7} {
  set keepout($layer_name) [strap_keepout [$tech findLayer $layer_name]]
}

proc by_distance {want a b} {
  expr {abs($a - $want) - abs($b - $want)}
}

# Spreads pins evenly over a stretch of one edge, each on the nearest free
# track of its layer within the stretch; the layers take turns
proc place_pin_row {pins edge layers from to} {
  global block tech dbu pin_length die_width die_height
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set want  [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set low   [expr {round($from * $dbu)}]
    set high  [expr {round($to * $dbu)}]
    set track ""
    foreach candidate [lsort -integer -command [list by_distance $want] \
                         [lmap t $tracks {expr {$t >= $low && $t <= $high ? $t : [continue]}}]] {
      if {[track_free $layer $candidate $edge]} {
        set track $candidate
        break
      }
    }
    if {$track eq ""} {
      error "no free [$layer getName] track for $pin within its stretch of the $edge edge"
    }
    set ::taken([$layer getName],$track) 1
    set along [expr {double($track) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      east  { set location [list $die_width $along];  set size [list $pin_length $width] }
      west  { set location [list 0 $along];           set size [list $pin_length $width] }
      north { set location [list $along $die_height]; set size [list $width $pin_length] }
      south { set location [list $along 0];           set size [list $width $pin_length] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# West: fill port over the fill strip
set west [concat [port_names {fill_valid fill_start fill_end fill_ready}] \
  [port_names fill_count*] [port_names fill_pc*] [port_names fill_insn*]]
place_pin_row $west west $west_layers 0.5 [expr {$strip_height - 0.5}]

# East: lookup port level with the centre channel, between the tag SRAMs
set east [concat [port_names {lk_valid lk_ready lk_resp_valid lk_hit}] \
  [port_names lk_exit*] [port_names lk_start*]]
place_pin_row $east east $east_layers [expr {$bank_height + 0.5}] [expr {$north_row - 0.5}]

# South: rename port across the spine
set south [concat [port_names {rn_valid rn_ready}] [port_names rn_count*] \
  [port_names rn_set*] [port_names rn_way*] [port_names rn_pair*] [port_names rn_ops*]]
place_pin_row $south south $south_layers [expr {$spine_west + $rn_pin_margin}] \
  [expr {$spine_east - $rn_pin_margin}]

# North: registers west of the spine, clocks, resets and scan over it,
# split report and invalidate towards the lookup strip
set north_west [port_names s_axi_*]
set north_middle [concat [port_names {clk rst_n axi_rst_n axi_phase test_mode scan_en}] \
  [port_names scan_in*] [port_names scan_out*]]
set north_east [concat [port_names split_*] [port_names icinv_*]]
place_pin_row $north_west north $north_layers $fill_width [expr {$spine_west - 1.0}]
place_pin_row $north_middle north $north_layers $spine_west $spine_east
place_pin_row $north_east north $north_layers [expr {$spine_east + 1.0}] $lookup_west

# The ground rail of the spine's bottom row has no strap over it, because
# the rename pins take M5 and M7 there, so a base that asks for it leaves
# that stretch of the row out
if {[info exists spine_bottom_row_free] && $spine_bottom_row_free} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != 0} {
      continue
    }
    set site      [$row getSite]
    set name      [$row getName]
    set orient    [$row getOrient]
    set step      [$row getSpacing]
    set row_x0    [$box xMin]
    set row_x1    [$box xMax]
    set cut_x0    [expr {round($spine_west * $dbu) / $step * $step}]
    set cut_x1    [expr {(round($spine_east * $dbu) + $step - 1) / $step * $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $row_x0 0 $orient HORIZONTAL \
      [expr {($cut_x0 - $row_x0) / $step}] $step
    odb::dbRow_create $block ${name}_east $site $cut_x1 0 $orient HORIZONTAL \
      [expr {($row_x1 - $cut_x1) / $step}] $step
    puts [format "bottom row left out from %.3f to %.3f um" \
      [expr {double($cut_x0) / $dbu}] [expr {double($cut_x1) / $dbu}]]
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

# The repair settings are kept in the database for every later stage
run_hook top_floorplan

save_stage floorplan
