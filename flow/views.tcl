# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(FLOW_CORNER)

# A top's hand-off views go to a folder of their own, beside it the files
# they are made from, and its supply pins lie on the layer where the chip's
# grid connects
set views $results
set work  $results
set handoff [info exists ::env(FLOW_VIEWS)]
if {$handoff} {
  set views $::env(FLOW_VIEWS)
  set work  [file dirname $views]
  set supply_layer $::env(FLOW_SUPPLY_LAYER)
  file mkdir $views
}

read_libraries $corner
read_db $results/finish.odb
read_spef $results/finish.spef

# The views leave out the drivers of the ports, which the model would
# otherwise count into every arc; the top gives its own drivers
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $work/views_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $channel $line
  }
}
close $channel

# A flow constraint may leave a path out of repair only; the views keep it
set ::views_sdc 1
set ::clock_tree_built 1
read_sdc $view_sdc
set_wire_values

# ============================================================================
# Timing model
# ============================================================================

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

if {$handoff} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set note {
  /* The SRAMs inside, the tag SRAMs and those of the way banks
     (fakeram7_128x64), have a typical view only, derated by 10% at every
     corner. Every figure that rests on them is an estimate. */}
  regsub {\nlibrary \([^\n]*\{} $text "&$note" text
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# Abstract
# ============================================================================

if {$corner eq "slow" && !$handoff} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

if {$corner eq "slow" && $handoff} {
  # The grid's pins at the die edge on the lower layers are left out. VDD and
  # VSS keep only their straps on the supply layer, where the chip connects.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set straps {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
      if {![llength $straps]} {
        error "views.tcl: [$bterm getName] has no pin on $supply_layer"
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $straps {
        odb::dbBox_create $bpin {*}$strap
      }
      $bpin setPlacementStatus FIRM
    }
  }

  # Every routing layer under the supply layer is blocked over the die, the
  # layer of the grid's own lower straps included. The supply layer holds
  # nothing but the strap pins and stays open between them.
  set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
  set blocked {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
      lappend blocked [$layer getName]
    }
  }

  set abstract $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set channel [open $abstract w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
