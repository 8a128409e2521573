# ----------------------------------------------------------------------------
# cts.tcl: clock tree and repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage detail_place {slow fast}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ============================================================================
# Tree
# ============================================================================

# The SRAM clock pins stay on the clock net while the tree is built. Every
# register of the bank sits behind a stage clock gate, so no register tree
# is ungated, and the builder balances the SRAM branch against the gated
# branches to within the skew limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# A top may take some sinks off the register tree and hang them on the root
# buffer's output beside the clock pin (settings: clock_root_sinks, the
# instances' names, and clock_root_port): the divider, so that the divided
# clock starts early, and the lockup latch that follows it in its scan chain
if {[info exists clock_root_sinks]} {
  set port_net [[$block findBTerm $clock_root_port] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $clock_root_buffer]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "cts.tcl: no root buffer on [$port_net getName]"
  }
  set root_net ""
  foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set root_net [$iterm getNet]
    }
  }
  foreach pattern $clock_root_sinks {
    set moved 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![string match $pattern $name]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      puts "root sink $name: from [[$clock_pin getNet] getName] to [$root_net getName]"
      $clock_pin disconnect
      $clock_pin connect $root_net
      incr moved
    }
    if {!$moved} {
      error "cts.tcl: no instance matches $pattern"
    }
  }
}

# ============================================================================
# Repair
# ============================================================================

# Port budgets count from the mean arrival once the tree is built
# Spare flops are free while the tree is built, since the builder stops on
# a register that it may not touch, and are held at their size from here on
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $results/reports/cts_latency.txt
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -corner fast -digits 1 > $results/reports/cts_hold.txt
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
save_stage cts 1
