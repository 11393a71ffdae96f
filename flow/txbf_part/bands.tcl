# ==============================================================================
# bands.tcl
# Band logic held in its own macro's band
# ==============================================================================

# Global placement sees no macro as an obstacle to wires, so it placed
# wrapper registers on the far side of another macro and their nets crossed
# it. A first, wirelength-only pass orders each macro's own logic. That
# logic is then spread in this order over the band below the macro's pin
# edge, legalized and held there, while the flow's main pass places the rest
# outside the bands. band_release.tcl frees it again.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set row_height 3.78

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Keep-outs as in floorplan.tcl
set keepout_south [expr {2 * $row_height}]
set keepout_north $row_height
set escape_height 10.0

# ------------------------------------------------------------------------------
# First pass
# ------------------------------------------------------------------------------
global_placement -density [place_density_with_lb_addon] \
  -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------
# The column from north to south, and the band below each macro
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column [list $inst [[$inst getBBox] yMin]]
  }
}
set column [lmap item [lsort -integer -decreasing -index 1 $column] {lindex $item 0}]

# A band reaches 200 um past the macro's east end into the east column,
# since a waveform copy's logic would fill the part below the macro alone
# to over 80%.
# Wires from there to the macro pins run east-west and cross no macro.
set band_extension 200.0
set bands {}
foreach macro $column below [concat [lrange $column 1 end] NULL] {
  set box [$macro getBBox]
  set top [expr {[$box yMin] / $dbu - $keepout_south - $escape_height}]
  if {$below eq "NULL"} {
    set bottom $core_y0
  } else {
    set bottom [expr {[[$below getBBox] yMax] / $dbu + $keepout_north}]
  }
  lappend bands [list $core_x0 $bottom [expr {[$box xMax] / $dbu + $band_extension}] $top]
}

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------
# A macro's own logic is the scope of its wrapper: the wrapper and collar of
# a line table, the whole port of a waveform copy. A waveform copy's band
# also takes the four elements that it serves, so that the 768 wires from
# their word buffers to their sample selection stay inside the band.
set elements_per_copy 4
set members {}
foreach macro $column {
  set name  [$macro getName]
  set scope [string range $name 0 end-[string length u_sram/u_macro]]
  set prefixes [list $scope]
  if {[regexp {g_port\\\[([0-9]+)\\\]} $name -> copy]} {
    for {set element [expr {$copy * $elements_per_copy}]} \
        {$element < ($copy + 1) * $elements_per_copy} {incr element} {
      lappend prefixes "u_datapath/g_element\\\[$element\\\].u_element/"
    }
  }
  set group {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend group $inst
        break
      }
    }
  }
  lappend members $group
}

# ------------------------------------------------------------------------------
# Pull and hold
# ------------------------------------------------------------------------------
# A group's cells are spread evenly over its band in the order of their
# first-pass positions, each direction on its own, so that they keep their
# order and most of their neighbours. Clamped onto the band's edge, or
# scaled from the first pass, the dense element logic piled up, and
# legalization spread it into a solid wedge beyond the band.
proc txbf_ranks {values} {
  set order [lsort -real -indices $values]
  set ranks [lrepeat [llength $values] 0]
  set rank 0
  foreach index $order {
    lset ranks $index $rank
    incr rank
  }
  return $ranks
}

set held {}
foreach macro $column band $bands group $members {
  lassign $band x0 y0 x1 y1
  set count [llength $group]
  set x_ranks [txbf_ranks [lmap inst $group {[$inst getBBox] xMin}]]
  set y_ranks [txbf_ranks [lmap inst $group {[$inst getBBox] yMin}]]
  foreach inst $group x_rank $x_ranks y_rank $y_ranks {
    set box [$inst getBBox]
    set width  [expr {([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set x [expr {$x0 + ($x_rank + 0.5) / $count * ($x1 - $x0 - $width)}]
    set y [expr {$y0 + ($y_rank + 0.5) / $count * ($y1 - $y0 - $height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend held $inst
  }
  puts [format "Band of %-48s y %7.2f to %7.2f  members %5d" [$macro getName] $y0 $y1 $count]
}

# Only the held cells are legalized, and everything else is unplaced for
# the main pass. Legalized with the first pass's other cells still in the
# bands, the waveform bands overflowed and spilled their logic far into the
# east column.
set held_set [dict create]
foreach inst $held {
  dict set held_set [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $held_set [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
detailed_placement

foreach inst $held {
  $inst setPlacementStatus FIRM
}

# The rest of the logic stays out of the bands in the main pass, because
# any of it placed there would be wired across a macro.
foreach band $bands {
  lassign $band x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
