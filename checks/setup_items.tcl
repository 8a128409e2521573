# ----------------------------------------------------------------------------
# setup_items.tcl: check_setup with the unused spares set apart
# ----------------------------------------------------------------------------

# Unused spares: every input on the output of their cluster's tie cell
# (spare_<region>_<NN>_tie) and the output open
proc unused_spares {} {
  set found {}
  foreach tie [get_cells -hierarchical -quiet spare_*_tie] {
    set cluster [string range [get_full_name $tie] 0 end-4]
    set tie_net [get_nets -quiet -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    if {$tie_net in {"" NULL}} {
      continue
    }
    set tie_name [get_full_name $tie_net]
    foreach cell [get_cells -quiet ${cluster}_*] {
      if {[get_full_name $cell] eq [get_full_name $tie]} {
        continue
      }
      set unused 1
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [get_full_name $net] ne $tie_name} {
          set unused 0
        }
      }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          set unused 0
        }
      }
      if {$unused} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return $found
}

# The unused spare flops have no clock and constant inputs, so check_setup
# lists them. Returns {accepted foreign text}: the count of items of unused
# spares, every other item or message with no item, and the report.
proc setup_items {} {
  with_output_to_variable text { check_setup -verbose }
  set spares [unused_spares]
  set accepted 0
  set header ""
  set items 0
  set foreign {}
  foreach line [concat [split $text \n] {{}}] {
    if {[regexp {^\s+(\S+)\s*$} $line -> item] && $header ne ""} {
      incr items
      set owner [string range $item 0 [expr {[string last / $item] - 1}]]
      if {[dict exists $spares $owner]} {
        incr accepted
      } else {
        lappend foreign "$header $item"
      }
      continue
    }
    if {$header ne "" && $items == 0} {
      lappend foreign $header
    }
    set header [string trim $line]
    set items 0
  }
  puts "check_setup: [dict size $spares] unused spares, $accepted of their items accepted"
  list $accepted $foreign $text
}
