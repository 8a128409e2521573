# ----------------------------------------------------------------------------
# pin_compare.tcl: top pins of revision A against revision B
# ----------------------------------------------------------------------------

# Either the two DEFs or the two pin order files
if {[info exists ::env(CHECK_PINS_A)]} {
  set reader read_pin_order
  set path_a $::env(CHECK_PINS_A)
  set path_b $::env(CHECK_PINS_B)
} else {
  set reader read_pins
  set path_a $::env(CHECK_DEF_A)
  set path_b $::env(CHECK_DEF_B)
}
set strip_um $::env(CHECK_STRIP_UM)

# Pins that the second layout adds to the first, which must hold them alone
set added [expr {[info exists ::env(CHECK_ADDED_PINS)] ? $::env(CHECK_ADDED_PINS) : {}}]

# ============================================================================
# DEF pins
# ============================================================================

# Shape corner (x, y) of a pin placed at the origin, turned by orientation
proc turn {orient x y} {
  switch $orient {
    N  { list $x $y }
    S  { list [expr {-$x}] [expr {-$y}] }
    W  { list [expr {-$y}] $x }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
  }
}

# {units die pins}: die {x0 y0 x1 y1}, pins {name {layer x0 y0 x1 y1} ...}
proc read_pins {path} {
  if {![file exists $path]} {
    puts "pin_compare: $path not found"
    exit 2
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    puts "pin_compare: $path has no units"
    exit 2
  }
  if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    puts "pin_compare: $path has no rectangular die area"
    exit 2
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    puts "pin_compare: $path has no pins"
    exit 2
  }
  set section [string range $text [string first ";" $text $start]+1 $end]

  set pins {}
  foreach statement [split $section ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} {
      continue
    }
    set name [lindex $tokens 1]
    if {"SPECIAL" in $tokens} {
      continue
    }
    # A placement applies to the shapes listed since the one before it
    set boxes {}
    set waiting {}
    for {set index 2} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token eq "LAYER"} {
        set layer [lindex $tokens [incr index]]
        set index [lsearch -start $index -exact $tokens "("]
        lassign [lrange $tokens $index [expr {$index + 7}]] open1 ax ay close1 open2 bx by close2
        lappend waiting [list $layer $ax $ay $bx $by]
        incr index 7
      } elseif {$token in {PLACED FIXED COVER}} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 5}]] open px py close orient
        foreach shape $waiting {
          lassign $shape layer ax ay bx by
          lassign [turn $orient $ax $ay] ax ay
          lassign [turn $orient $bx $by] bx by
          lappend boxes [list $layer \
            [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] \
            [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]]
        }
        set waiting {}
        incr index 5
      }
    }
    if {![llength $boxes] || [llength $waiting]} {
      dict set pins $name unplaced
    } else {
      dict set pins $name [lsort $boxes]
    }
  }
  return [list $units [list $x0 $y0 $x1 $y1] $pins]
}

# ============================================================================
# Pin order files
# ============================================================================

# As read_pins, with {name {side order ...}} as written, a pair a shape
proc read_pin_order {path} {
  if {![file exists $path]} {
    puts "pin_compare: $path not found"
    exit 2
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set units ""
  set die ""
  set pins {}
  set written {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "units" && [llength $words] == 2 && [string is integer -strict [lindex $words 1]]} {
      set units [lindex $words 1]
      continue
    }
    set numbers [lrange $words 1 end]
    if {$units ne "" && [lindex $words 0] eq "die" && [llength $words] == 5
        && [string is list $numbers] && [::tcl::mathop::& {*}[lmap value $numbers { string is double -strict $value }]]} {
      set die [lmap value $numbers { expr {round($value * $units)} }]
      continue
    }
    lassign $words name side order layer x y width height
    if {$units eq "" || [llength $words] != 8 || $side ni {north east south west}
        || ![string is integer -strict $order]
        || ![::tcl::mathop::& {*}[lmap value [list $x $y $width $height] { string is double -strict $value }]]} {
      puts "pin_compare: $path line $number cannot be read: $line"
      exit 2
    }
    dict lappend pins $name [list $layer \
      [expr {round(($x - $width / 2.0) * $units)}] [expr {round(($y - $height / 2.0) * $units)}] \
      [expr {round(($x + $width / 2.0) * $units)}] [expr {round(($y + $height / 2.0) * $units)}]]
    dict lappend written $name $side $order
  }
  if {$units eq "" || $die eq ""} {
    puts "pin_compare: $path has no units or die line"
    exit 2
  }
  dict for {name boxes} $pins {
    dict set pins $name [lsort $boxes]
  }
  return [list $units $die $pins $written]
}

proc side {die box} {
  lassign $die dx0 dy0 dx1 dy1
  lassign $box layer x0 y0 x1 y1
  if {$x0 <= $dx0} { return west }
  if {$x1 >= $dx1} { return east }
  if {$y0 <= $dy0} { return south }
  if {$y1 >= $dy1} { return north }
  return inside
}

lassign [$reader $path_a] units_a die_a pins_a written_a
lassign [$reader $path_b] units_b die_b pins_b written_b

set misses 0
proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS $text"
  }
}

# ============================================================================
# Outline
# ============================================================================

if {$units_a != $units_b} {
  puts "pin_compare: the files use $units_a and $units_b units a micron"
  exit 2
}
set strip [expr {round($strip_um * $units_a)}]
lassign $die_a ax0 ay0 ax1 ay1
lassign $die_b bx0 by0 bx1 by1
if {$ax0 != $bx0 || $ay0 != $by0 || $ay1 != $by1 || $ax1 - $bx1 != $strip} {
  miss "die A $die_a is not die B $die_b widened by $strip_um um at the east"
}

# ============================================================================
# Pins
# ============================================================================

set names_a [lsort [dict keys $pins_a]]
set names_b [lsort [dict keys $pins_b]]
foreach name $names_a {
  if {![dict exists $pins_b $name]} {
    miss "pin $name only in revision A"
  }
}
foreach name $names_b {
  if {![dict exists $pins_a $name] && $name ni $added} {
    miss "pin $name only in revision B"
  }
}
foreach name $added {
  if {[dict exists $pins_a $name]} {
    miss "pin $name is listed as added but revision A has it"
  } elseif {![dict exists $pins_b $name]} {
    miss "pin $name is listed as added but revision B lacks it"
  } elseif {"unplaced" in [dict get $pins_b $name]} {
    miss "added pin $name is not placed"
  } else {
    foreach box [dict get $pins_b $name] {
      lassign $box layer x0 y0 x1 y1
      puts [format "added pin %s on the %s side, %s at (%.3f, %.3f) um" $name [side $die_b $box] \
        $layer [expr {($x0 + $x1) / 2.0 / $units_b}] [expr {($y0 + $y1) / 2.0 / $units_b}]]
    }
  }
}

set east_a {}
set east_b {}
set moved 0
set compared 0
foreach name $names_a {
  if {![dict exists $pins_b $name]} {
    continue
  }
  incr compared
  set shapes_a [dict get $pins_a $name]
  set shapes_b [dict get $pins_b $name]
  if {"unplaced" in $shapes_a || "unplaced" in $shapes_b} {
    miss "pin $name is not placed in both revisions"
    continue
  }
  if {[llength $shapes_a] != [llength $shapes_b]} {
    miss "pin $name has [llength $shapes_a] shapes in A and [llength $shapes_b] in B"
    continue
  }
  foreach box_a $shapes_a box_b $shapes_b {
    set side_a [side $die_a $box_a]
    set side_b [side $die_b $box_b]
    if {$side_a ne $side_b} {
      miss "pin $name on the $side_a side in A and the $side_b side in B"
      incr moved
      continue
    }
    if {[lindex $box_a 0] ne [lindex $box_b 0]} {
      miss "pin $name on [lindex $box_a 0] in A and [lindex $box_b 0] in B"
      incr moved
      continue
    }
    lassign $box_a layer ax0 ay0 ax1 ay1
    lassign $box_b layer bx0 by0 bx1 by1
    if {$side_a eq "east"} {
      lappend east_a [list $name $ay0 $ax0]
      lappend east_b [list $name $by0 $bx0]
      if {$ax0 - $bx0 != $strip || $ax1 - $bx1 != $strip || $ay0 != $by0 || $ay1 != $by1} {
        miss [format "east pin %s moved by (%.3f, %.3f) um, not by the strip" $name \
          [expr {double($ax0 - $bx0) / $units_a}] [expr {double($ay0 - $by0) / $units_a}]]
        incr moved
      }
    } elseif {$box_a ne $box_b} {
      miss "pin $name on the $side_a side moved from $box_b to $box_a"
      incr moved
    }
  }
}

# East pins in edge order, south to north, with the layer kept above
set order_a [lmap pin [lsort -integer -index 1 [lsort -index 0 $east_a]] { lindex $pin 0 }]
set order_b [lmap pin [lsort -integer -index 1 [lsort -index 0 $east_b]] { lindex $pin 0 }]
if {$order_a ne $order_b} {
  miss "east pins are in another order"
}

# ============================================================================
# Order as written
# ============================================================================

# Each file's sides and order must match its own positions, and a pin keeps
# its side and number from one revision to the other
proc written_order {written pins die} {
  set rows {}
  dict for {name boxes} $pins {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set along [expr {[side $die $box] in {north south} ? $x0 + $x1 : $y0 + $y1}]
      lappend rows [list [side $die $box] $along $name]
    }
  }
  set found {}
  set counts {}
  foreach row [lsort -index 1 -integer [lsort -index 2 $rows]] {
    lassign $row side along name
    dict incr counts $side
    dict lappend found $name $side [dict get $counts $side]
  }
  return $found
}

foreach revision {a b} {
  set written [set written_$revision]
  if {![llength $written]} {
    continue
  }
  set found [written_order $written [set pins_$revision] [set die_$revision]]
  dict for {name places} $written {
    if {[lsort -stride 2 $places] ne [lsort -stride 2 [dict get $found $name]]} {
      miss "pin $name is written as [join $places] in [string toupper $revision] but lies at [join [dict get $found $name]]"
    }
  }
}
foreach name $names_a {
  if {[dict exists $written_a $name] && [dict exists $written_b $name]
      && [dict get $written_a $name] ne [dict get $written_b $name]} {
    miss "pin $name is [join [dict get $written_a $name]] in A and [join [dict get $written_b $name]] in B"
  }
}

if {$misses > 20} {
  puts "MISS [expr {$misses - 20}] more"
}
puts "[llength $names_a] pins in A, [llength $names_b] in B, [llength $east_a] on the east edge"
puts "FIGURE pins_compared $compared"
puts "FIGURE pins_added [llength $added]"
puts "FIGURE pins_moved $moved"
puts "FIGURE pin_compare_misses $misses"
exit [expr {$misses ? 1 : 0}]
