# ==============================================================================
# taps.tcl
# Supply taps opened to the north edge
# ==============================================================================

# Metal-only ECO of the released top, run through the flow's 'run' target
# with FLOW_VARIANT=taps from copies of the eco variant's final database and
# SDC named eco_input.*. Only TopMetal2 and the TopMetal2 fill change
# (doc/plan.rst section 10.3). The result is 6_1_fill.odb of the taps
# variant, whose report and GDS steps the flow then runs as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set top_metal2 [$tech findLayer TopMetal2]
set die_top    [[$block getDieArea] yMax]
set vdd        [$block findNet VDD]
set vss        [$block findNet VSS]

# TopMetal2 rules: spacing of wide shapes on a long parallel run (TM2.bR),
# corridor width and the length that makes a strap a trunk row
set wide_spacing [expr {round(5.00 * $dbu)}]
set width        [expr {round(20.00 * $dbu)}]
set row_length   [expr {round(1000.00 * $dbu)}]
set grid         [expr {round(0.01 * $dbu)}]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc snap {value} {
  return [expr {round(double($value) / $::grid) * $::grid}]
}

# TopMetal2 wire boxes and TopVia2 via boxes of a net
proc metal_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::top_metal2} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc via_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] eq $::top_metal2} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc rows_of {net} {
  set rows {}
  foreach box [metal_boxes $net] {
    if {[$box xMax] - [$box xMin] >= $::row_length} {
      lappend rows $box
    }
  }
  return $rows
}

# ------------------------------------------------------------------------------
# Row spacing
# ------------------------------------------------------------------------------
# The grid draws the trunk rows of each pair 5 um apart (TM2.bR), and the
# corridors below keep that spacing. A pair drawn closer stops the ECO. Rows
# of 5 um or less, such as those along the south edge, are not wide.
foreach vss_row [rows_of $vss] {
  foreach vdd_row [rows_of $vdd] {
    if {max([$vss_row yMax] - [$vss_row yMin], [$vdd_row yMax] - [$vdd_row yMin]) <= $wide_spacing} {
      continue
    }
    set gap [expr {max([$vss_row yMin] - [$vdd_row yMax], [$vdd_row yMin] - [$vss_row yMax])}]
    if {$gap < $wide_spacing} {
      utl::error FLW 1200 "Taps: VSS row at y [um [$vss_row yMin]] and VDD row at y [um [$vdd_row yMin]]\
        stand [um $gap] um apart"
    }
  }
}

# ------------------------------------------------------------------------------
# Upper rows
# ------------------------------------------------------------------------------
proc upper_row {net} {
  set row ""
  foreach box [rows_of $net] {
    if {$row eq "" || [$box yMin] > [$row yMin]} {
      set row $box
    }
  }
  return $row
}

set vdd_row [upper_row $vdd]
set vss_row [upper_row $vss]
if {$vdd_row eq "" || $vss_row eq "" || [$vdd_row yMin] <= [$vss_row yMax]} {
  utl::error FLW 1201 "Taps: no upper VDD row north of an upper VSS row"
}
lassign [list [$vdd_row xMin] [$vdd_row yMin] [$vdd_row xMax] [$vdd_row yMax]] row_x0 row_y0 row_x1 row_y1
puts "Taps: VDD row x [um $row_x0] to [um $row_x1], y [um $row_y0] to [um $row_y1]"
puts "Taps: VSS row x [um [$vss_row xMin]] to [um [$vss_row xMax]], y [um [$vss_row yMin]] to [um [$vss_row yMax]]"

# TopMetal2 of the TopVia2 arrays that join the VDD row to TopMetal1, with
# their enclosures. A cut misses them all, so every piece keeps its feeds.
set row_vias {}
foreach box [via_boxes $vdd] {
  if {[$box yMin] >= $row_y0 && [$box yMax] <= $row_y1} {
    lappend row_vias [list [$box xMin] [$box xMax]]
  }
}
puts "Taps: [llength $row_vias] TopVia2 arrays on the VDD row"

# ------------------------------------------------------------------------------
# Tap places
# ------------------------------------------------------------------------------
# VSS tap 0 stands west of the VDD row's end and needs no cut. The other
# four VSS taps follow at an equal pitch that leaves half a pitch east of
# the last one, each moved to the nearest place where its cut misses every
# TopVia2 array. Each VDD tap stands at the centre of its piece of the row.
set vss_x0 [$vss_row xMin]
if {$vss_x0 + $width + $wide_spacing > $row_x0} {
  utl::error FLW 1202 "Taps: no room for VSS tap 0 west of the VDD row"
}
set vss_taps [list [list 0 $vss_x0 [expr {$vss_x0 + $width}]]]
set first    [expr {$vss_x0 + $width / 2.0}]
set pitch    [expr {([$vss_row xMax] - $first) / 4.5}]

proc clear_cut {x0} {
  set cut_x0 [expr {$x0 - $::wide_spacing}]
  set cut_x1 [expr {$x0 + $::width + $::wide_spacing}]
  foreach via $::row_vias {
    if {$cut_x1 > [lindex $via 0] && $cut_x0 < [lindex $via 1]} {
      return 0
    }
  }
  return 1
}

set cuts {}
for {set index 1} {$index < 5} {incr index} {
  set target [snap [expr {$first + $index * $pitch - $width / 2.0}]]
  set found ""
  for {set offset 0} {$offset < round(100 * $dbu)} {incr offset $grid} {
    foreach x0 [list [expr {$target + $offset}] [expr {$target - $offset}]] {
      if {[clear_cut $x0]} {
        set found $x0
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 1203 "Taps: no place for VSS tap $index within 100 um of x [um $target]"
  }
  lappend vss_taps [list $index $found [expr {$found + $width}]]
  lappend cuts [list [expr {$found - $wide_spacing}] [expr {$found + $width + $wide_spacing}]]
}

set pieces {}
set piece_x0 $row_x0
foreach cut $cuts {
  lappend pieces [list $piece_x0 [lindex $cut 0]]
  set piece_x0 [lindex $cut 1]
}
lappend pieces [list $piece_x0 $row_x1]

set vdd_taps {}
set index 0
foreach piece $pieces {
  lassign $piece x0 x1
  set tap_x0 [snap [expr {($x0 + $x1 - $width) / 2.0}]]
  lappend vdd_taps [list $index $tap_x0 [expr {$tap_x0 + $width}]]
  incr index
}

foreach vdd_tap $vdd_taps vss_tap $vss_taps {
  puts [format "Taps: section %d  VDD %9s to %9s  VSS %9s to %9s" [lindex $vdd_tap 0] \
    [um [lindex $vdd_tap 1]] [um [lindex $vdd_tap 2]] [um [lindex $vss_tap 1]] [um [lindex $vss_tap 2]]]
}

# ------------------------------------------------------------------------------
# TopMetal2 fill
# ------------------------------------------------------------------------------
# Drawn again below, once the taps stand
set removed 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $top_metal2} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "Taps: $removed TopMetal2 fill shapes removed"

# ------------------------------------------------------------------------------
# VDD row cuts
# ------------------------------------------------------------------------------
set row_swire [$vdd_row getSWire]
set row_type  [$vdd_row getWireShapeType]
odb::dbSBox_destroy $vdd_row

set piece_boxes {}
foreach piece $pieces {
  lassign $piece x0 x1
  lappend piece_boxes [odb::dbSBox_create $row_swire $top_metal2 $x0 $row_y0 $x1 $row_y1 $row_type]
  set feeds 0
  foreach via $row_vias {
    if {[lindex $via 0] >= $x0 && [lindex $via 1] <= $x1} {
      incr feeds
    }
  }
  puts [format "Taps: VDD row piece %9s to %9s with %2d TopVia2 arrays" [um $x0] [um $x1] $feeds]
}

# ------------------------------------------------------------------------------
# Corridors and pins
# ------------------------------------------------------------------------------
# Each corridor runs over its row to the die's north edge, so that it joins
# the row over the row's whole width, and the tap's pin covers it, so that
# the abstract shows the pin on the boundary.
proc open_tap {net row_box index x0 x1} {
  odb::dbSBox_create [$row_box getSWire] $::top_metal2 $x0 [$row_box yMin] $x1 $::die_top \
    [$row_box getWireShapeType]

  set bterm [$::block findBTerm "[$net getName]_tap$index"]
  if {$bterm eq "NULL"} {
    utl::error FLW 1204 "Taps: no pin [$net getName]_tap$index"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::top_metal2 $x0 [$row_box yMin] $x1 $::die_top
  $bpin setPlacementStatus FIRM
}

foreach tap $vdd_taps piece $piece_boxes {
  lassign $tap index x0 x1
  open_tap $vdd $piece $index $x0 $x1
}
foreach tap $vss_taps {
  lassign $tap index x0 x1
  open_tap $vss $vss_row $index $x0 $x1
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
density_fill -rules $::env(TXBF_TAPS_FILL_CONFIG)

set drawn 0
set in_corridor 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $top_metal2} {
    continue
  }
  incr drawn
  set rect [$fill getRect]
  foreach tap [concat $vdd_taps $vss_taps] {
    lassign $tap index x0 x1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > [$vss_row yMin]} {
      incr in_corridor
    }
  }
}
if {$in_corridor > 0} {
  utl::error FLW 1205 "Taps: $in_corridor TopMetal2 fill shapes in a corridor"
}
puts "Taps: $drawn TopMetal2 fill shapes drawn"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
