# ==============================================================================
# check_taps.tcl
# Supply tap corridors clear to the north edge
# ==============================================================================

# Each supply tap pin must reach the die's north edge on TopMetal2, be drawn
# in its own net's metal over its whole box, join that net's trunk row, and
# hold no shape of another net and no fill within TopMetal2's spacing of the
# box. Any failure, or fewer taps than expected, ends the run with an error.
read_db $::env(TAPS_ODB)

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set top_metal2 [$tech findLayer TopMetal2]
set die_top    [[$block getDieArea] yMax]
set spacing    [expr {round(2.00 * $dbu)}]
set expected   [expr {[info exists ::env(TAPS_EXPECTED)] ? $::env(TAPS_EXPECTED) : 10}]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ------------------------------------------------------------------------------
# TopMetal2 shapes
# ------------------------------------------------------------------------------
# TopMetal2 segments of a net's routed wire, each as a box of the layer's
# width, and a box around each via that lands on TopMetal2. A segment
# starts at the wire's last point on any layer, since a via changes the
# layer in place. A patch rectangle's place is not read, so it counts as
# covering the whole die.
set half_width [expr {[$top_metal2 getWidth] / 2}]
set die_box    [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] $die_top]

proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    set layer [$decoder getLayer]
    if {$opcode in {0 1 2 3}} {
      set last ""
    }
    if {$opcode == 4 || $opcode == 5} {
      set point [$decoder getPoint]
      if {$layer eq $::top_metal2 && $last ne ""} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend boxes [list [expr {min($x0, $x1) - $::half_width}] [expr {min($y0, $y1) - $::half_width}] \
                            [expr {max($x0, $x1) + $::half_width}] [expr {max($y0, $y1) + $::half_width}]]
      }
      set last $point
    }
    if {$opcode in {6 7} && $last ne ""} {
      set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$via ne "NULL" && ([$via getTopLayer] eq $::top_metal2 || [$via getBottomLayer] eq $::top_metal2)} {
        lassign $last x y
        lappend boxes [list [expr {$x - $::half_width}] [expr {$y - $::half_width}] \
                            [expr {$x + $::half_width}] [expr {$y + $::half_width}]]
      }
    }
    if {$opcode == 8 && $layer eq $::top_metal2} {
      lappend boxes $::die_box
    }
  }
  return $boxes
}

# Instances whose master draws on TopMetal2, by pin or obstruction
set top_metal2_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set drawn 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $top_metal2} {
        set drawn 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $top_metal2} {
            set drawn 1
          }
        }
      }
    }
    if {$drawn} {
      lappend top_metal2_masters [$master getName]
    }
  }
}
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $top_metal2_masters} {
    set bbox [$inst getBBox]
    lappend instances [list "instance [$inst getName]" [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
  }
}

# Special and signal wires by net, then fill
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        lappend shapes [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  foreach box [wire_boxes $net] {
    lappend shapes [list [$net getName] $box]
  }
}
set shapes [concat $shapes $instances]
set fills {}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $top_metal2} {
    set rect [$fill getRect]
    lappend fills [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "check_taps: [llength $shapes] net shapes and [llength $fills] fill shapes on TopMetal2"

# ------------------------------------------------------------------------------
# Corridors
# ------------------------------------------------------------------------------
# Whether the boxes of one net cover a rectangle, by the grid of their edges
proc covered {rect boxes} {
  lassign $rect x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
    foreach y [list $by0 $by1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set taps 0
set failed 0
foreach bterm [lsort [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^(VDD|VSS)_tap\d+$} $bterm -> net_name]} {
    continue
  }
  incr taps
  set faults {}
  set pin_box ""
  foreach bpin [[$block findBTerm $bterm] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2 && ($pin_box eq "" || [$box yMax] > [lindex $pin_box 3])} {
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$pin_box eq ""} {
    puts "check_taps: $bterm FAIL no TopMetal2 pin"
    incr failed
    continue
  }
  lassign $pin_box x0 y0 x1 y1
  set pin_net [[[$block findBTerm $bterm] getNet] getName]
  if {$pin_net ne $net_name} {
    lappend faults "pin on net $pin_net"
  }
  if {$y1 != $die_top} {
    lappend faults "pin ends at y [um $y1], not at the north edge [um $die_top]"
  }

  set corridor [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $die_top]
  set own {}
  set joined 0
  foreach shape $shapes {
    lassign $shape name box
    if {![overlaps $box $corridor]} {
      continue
    }
    if {$name ne $net_name} {
      lappend faults "$name metal at x [um [lindex $box 0]] to [um [lindex $box 2]], y [um [lindex $box 1]] to [um [lindex $box 3]]"
      continue
    }
    lappend own $box
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x1 && $x0 <= $bx1 && $by0 <= $y1 && $y0 <= $by1 && ($bx0 < $x0 - $spacing || $bx1 > $x1 + $spacing)} {
      set joined 1
    }
  }
  if {![covered [list $x0 $y0 $x1 $y1] $own]} {
    lappend faults "pin not drawn over its whole box in $net_name metal"
  }
  if {!$joined} {
    lappend faults "joins no $net_name strap"
  }
  set fill_count 0
  foreach fill $fills {
    if {[overlaps $fill $corridor]} {
      incr fill_count
    }
  }
  if {$fill_count > 0} {
    lappend faults "$fill_count fill shapes"
  }

  set place "x [um $x0] to [um $x1], y [um $y0] to [um $y1]"
  if {[llength $faults] == 0} {
    puts "check_taps: $bterm PASS $place"
  } else {
    incr failed
    puts "check_taps: $bterm FAIL $place: [join $faults {; }]"
  }
}

if {$taps != $expected} {
  puts "check_taps: ERROR $taps tap pins, expected $expected"
  exit 1
}
puts "check_taps: [expr {$taps - $failed}] of $taps taps pass"
exit [expr {$failed > 0}]
