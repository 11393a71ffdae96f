# ==============================================================================
# decap.tcl
# Decoupling cells in the free sites before routing
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Decap takes 60% of the free row area, against the specification's half,
# since gaps under four sites only take fill.
set decap_share 0.60

# Area of the given instances in square microns
proc txbf_decap_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# Free spans of the rows, which the filler step fills. A span taken by a
# placed cell or a hard blockage is rounded out to whole sites.
proc txbf_decap_spans {} {
  set block [ord::get_db_block]
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lowest [tcl::mathfunc::min {*}[dict keys $rows_at]]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set taken [dict create]
  foreach box $obstacles {
    set row_y [expr {$lowest + $row_height * (([$box yMin] - $lowest) / $row_height)}]
    for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
      if {[dict exists $rows_at $row_y]} {
        foreach row [dict get $rows_at $row_y] {
          set row_box [$row getBBox]
          if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
            dict lappend taken $row [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }

  set spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set cursor  [$row_box xMin]
    set blocked [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval start end
      if {$start > $cursor} {
        lappend spans [list $row $cursor [expr {$cursor + $site * (($start - $cursor) / $site)}]]
      }
      if {$end > $cursor} {
        set cursor [expr {[$row_box xMin] + $site * (($end - [$row_box xMin] + $site - 1) / $site)}]
      }
    }
    if {[$row_box xMax] > $cursor} {
      lappend spans [list $row $cursor [$row_box xMax]]
    }
  }
  return $spans
}

proc txbf_decap_free_area {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set free 0.0
  foreach span [txbf_decap_spans] {
    lassign $span row start end
    set free [expr {$free + double($end - $start) * [[$row getSite] getHeight] / ($dbu * $dbu)}]
  }
  return $free
}

proc txbf_decap_insts {} {
  set decaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lappend decaps $inst
    }
  }
  return $decaps
}

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------
set free_before [txbf_decap_free_area]
set decap_before [txbf_decap_area [txbf_decap_insts]]
set wanted [expr {$decap_share * ($free_before + $decap_before)}]

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# insert_decap fills the sites of highest drop first. Each cell is given its
# area as its capacitance, so the target is an area in square microns.
analyze_power_grid -net VDD
set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend decap_cells $name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$wanted > $decap_before} {
  insert_decap -target_cap [expr {$wanted - $decap_before}] -cells $decap_cells
}

# insert_decap stops short where the drop is low, as in the top's bands. The
# rest of the target is spread evenly over the remaining spans.
set missing [expr {$wanted - [txbf_decap_area [txbf_decap_insts]]}]
set spans   [txbf_decap_spans]
set large   [[ord::get_db] findMaster sg13g2_decap_8]
set small   [[ord::get_db] findMaster sg13g2_decap_4]
set usable  0.0
foreach span $spans {
  lassign $span row start end
  if {$end - $start >= [$small getWidth]} {
    set usable [expr {$usable + double($end - $start) * [$small getHeight] / ($dbu * $dbu)}]
  }
}
set fraction [expr {$usable > 0 ? min(1.0, max(0.0, $missing / $usable)) : 0.0}]
set credit  0.0
set added   0
foreach span $spans {
  lassign $span row start end
  if {$end - $start < [$small getWidth]} {
    continue
  }
  set credit [expr {$credit + $fraction * ($end - $start)}]
  set x $start
  foreach master [list $large $small] {
    while {$x + [$master getWidth] <= $end && $credit >= [$master getWidth]} {
      set inst [odb::dbInst_create $block $master "decap_spread_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      set credit [expr {$credit - [$master getWidth]}]
      incr added
    }
  }
}
utl::info FLW 1000 "Decap: $added cells spread over the free spans after insert_decap"

source $::env(TXBF_FLOW)/common/supplies.tcl

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------
set decap_area [txbf_decap_area [txbf_decap_insts]]
set fill_area  [txbf_decap_free_area]
set share [expr {$decap_area / ($decap_area + $fill_area)}]
utl::info FLW 1001 [format "Decap: %.0f um2 in %d cells, fill left %.0f um2, decap share %.1f%%" \
  $decap_area [llength [txbf_decap_insts]] $fill_area [expr {100.0 * $share}]]
if {$share < 0.5} {
  utl::error FLW 1002 [format "Decap share %.1f%% is under half of the decap and fill area" [expr {100.0 * $share}]]
}
