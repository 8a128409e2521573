# ----------------------------------------------------------------------------
# top_pdn.tcl: supply grid from M9 down to the rails and the banks
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage tapcell

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The supply is fed on the M9 straps, which are the top's supply pins. M8 and
# M9 are as wide as the deck allows and close to a plane, since the feeds
# stand 50 um apart and the banks draw most of the current.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {fmod($feed_edge_x - $feed_offset, $m9_pitch)}] -starts_with POWER

# The drop analysis draws a tag SRAM's current at the middle of its M4 supply
# pins. All tag SRAMs stand in one column, so a wide M5 pair and an M7 pair
# run astride that line over the whole height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match $tag_pattern [string map {\\ {}} [$inst getName]]]} {
    set tag $inst
    break
  }
}
set core_area  [$block getCoreArea]
set core_span  [expr {double([$core_area dx]) / $dbu}]
set tag_middle [expr {double([[$tag getBBox] xCenter] - [$core_area xMin]) / $dbu}]
add_pdn_stripe -grid core -layer M5 -width $m5_tag_width -spacing $m5_spacing -pitch $core_span \
  -offset [expr {$tag_middle - ($m5_tag_width + $m5_spacing) / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_pair_space -pitch $core_span \
  -offset [expr {$tag_middle - ($m7_width + $m7_pair_space) / 2}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ============================================================================
# Bank and tag SRAM grids
# ============================================================================

# The banks bring their supply up as M6 straps, which the M7 straps cross.
# The cell grid's M5 and M6 straps stop short of a bank by the row halo, so
# that wires can reach the bank's pins beside a strap's end.
#
# The drop analysis draws a bank's current at the middle and the ends of its
# M6 supply pins, so each bank gets its own M7 pairs with a VDD and a VSS
# strap beside each pin end and astride the pin's middle. The pitch follows
# from the pin length.
foreach {name corner orient} $bank_places {
  set bank [$block findInst $name]
  set pin_west Inf
  set pin_east -Inf
  foreach shape [[$bank findITerm VDD] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "M6" && [$box dx] > [$box dy]} {
      set pin_west [expr {min($pin_west, double([$box xMin]) / $dbu)}]
      set pin_east [expr {max($pin_east, double([$box xMax]) / $dbu)}]
    }
  }
  set pair_step [expr {($m7_width + $m7_pair_space) / 2}]
  set bank_pitch [expr {(($pin_east - $pin_west) / 2 - 2 * $pair_step) / $m7_bank_steps}]
  set bank_left [expr {double([[$bank getBBox] xMin]) / $dbu}]

  define_pdn_grid -name bank_$name -voltage_domains CORE -macro -instances $name \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid bank_$name -layer M7 -width $m7_width -spacing $m7_pair_space \
    -pitch $bank_pitch -offset [expr {$pin_west + $pair_step - $bank_left}] -starts_with POWER
  add_pdn_connect -grid bank_$name -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid bank_$name -layers {M7 M8}
}

# The tag SRAMs bring their supply up as M4 straps, which the M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [[$tag getMaster] getName] \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Rename pin edge
# ============================================================================

# The rename pins take M7 tracks without a keep-out, which holds only while
# the straps across the spine end short of the south edge, at the first M8
# strap
set spine_west [[[$block findInst u_bank0] getBBox] xMax]
set spine_east [[[$block findInst u_bank2] getBBox] xMin]
set gap [expr {round($m7_south_gap * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMin] < $gap &&
          [$box xMax] > $spine_west && [$box xMin] < $spine_east} {
        error "M7 strap of $net_name at x [expr {double([$box xMin]) / $dbu}] reaches the rename pins"
      }
    }
  }
}

save_stage pdn
