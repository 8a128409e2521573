# ----------------------------------------------------------------------------
# scan_swap.tcl: plain flops to their scan twins
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt under its own name and in its own region, so that
# registers keep pairing with the source; the scan input stays open until
# the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $kind]_$flavour"]
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops $swapped, plain flops left $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage scan_swap
