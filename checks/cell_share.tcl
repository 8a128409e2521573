# ----------------------------------------------------------------------------
# cell_share.tcl: SLVT share of cells and utilization
# ----------------------------------------------------------------------------

set layout $::env(CHECK_LAYOUT)
set slvt_limit 35.0

if {![file exists $layout]} {
  puts "cell_share: layout $layout not found"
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

# ============================================================================
# Cells by threshold flavour
# ============================================================================

# Taps, fill and decaps carry no logic and are left out of the count
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "cell_share: no cells in $layout"
  exit 2
}

set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "%d cells, %d SLVT" $cells $slvt]

set misses 0
if {$share > $slvt_limit} {
  puts [format "MISS SLVT share %.1f%%, limit %.0f%%" $share $slvt_limit]
  incr misses
}

puts [format "FIGURE slvt_share_pct %.1f" $share]
puts [format "FIGURE utilization_pct %.1f" $utilization]
exit [expr {$misses ? 1 : 0}]
