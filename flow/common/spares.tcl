# ==============================================================================
# spares.tcl
# Spare-cell groups within reach of every flop
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Groups are laid out for a reach of 120 um against the specification's
# 150 um, so legalization and the later repair steps have 30 um to move
# flops and spares.
set ::txbf_spare_reach [expr {120.0 * $dbu}]

set ::txbf_spare_cells {
  sg13g2_dfrbpq_1 1
  sg13g2_mux2_1   1
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_inv_1    2
  sg13g2_buf_1    1
}
set tie_fanout 8

set flop_pattern {^sg13g2_s?df[a-z]*_[0-9]+$}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc txbf_spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Group sites for a set of flop locations. A set whose bounding box fits in a
# circle of the reach gets one group at the box centre. A narrow set (a
# band) is cut across its length, a wide one into a square grid.
proc txbf_spare_targets {points} {
  set reach $::txbf_spare_reach
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {hypot($width / 2.0, $height / 2.0) <= $reach} {
    return [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
  }

  set short [expr {min($width, $height)}]
  set long  [expr {max($width, $height)}]
  if {$short <= sqrt(2.0) * $reach} {
    set slice [expr {2.0 * sqrt($reach * $reach - $short * $short / 4.0)}]
    set columns [expr {$width >= $height ? int(ceil($long / $slice)) : 1}]
    set rows    [expr {$width >= $height ? 1 : int(ceil($long / $slice))}]
  } else {
    set columns [expr {int(ceil($width / (sqrt(2.0) * $reach)))}]
    set rows    [expr {int(ceil($height / (sqrt(2.0) * $reach)))}]
  }

  set bins [dict create]
  foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / max($width, 1.0)))}]
    set row    [expr {min($rows - 1, int(($y - $y0) * $rows / max($height, 1.0)))}]
    dict lappend bins [list $row $column] $point
  }
  set targets {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    lappend targets {*}[txbf_spare_targets [dict get $bins $key]]
  }
  return $targets
}

# Nearest run of free sites to a point that takes the master. The chosen
# sites are taken out of the free list.
proc txbf_spare_site {master x y} {
  set width [$master getWidth]
  set best  ""
  set best_distance inf
  set order {}
  dict for {index entries} $::txbf_spare_rows {
    lassign $entries row_y row_height
    lappend order [list [expr {abs($row_y + $row_height / 2.0 - $y)}] $index]
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy index
    if {$dy >= $best_distance} {
      break
    }
    lassign [dict get $::txbf_spare_rows $index] row_y row_height site_width row_orient
    set spans [dict get $::txbf_spare_free $index]
    for {set span 0} {$span < [llength $spans]} {incr span} {
      lassign [lindex $spans $span] start end
      if {$end - $start < $width} {
        continue
      }
      set left [expr {$start + $site_width * round(($x - $width / 2.0 - $start) / double($site_width))}]
      set left [expr {max($start, min($left, $start + $site_width * (($end - $start - $width) / $site_width)))}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $span $left $row_y $row_orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1041 "No free site left for [$master getName]"
  }

  lassign $best index span left row_y row_orient
  set spans [dict get $::txbf_spare_free $index]
  lassign [lindex $spans $span] start end
  set pieces {}
  if {$left > $start} {
    lappend pieces [list $start $left]
  }
  if {$end > $left + $width} {
    lappend pieces [list [expr {$left + $width}] $end]
  }
  dict set ::txbf_spare_free $index [lreplace $spans $span $span {*}$pieces]
  return [list $left $row_y $row_orient]
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# A flop that global placement left over a hardened block is legalized out
# of it, so it counts at the nearest point of the block's edge. At the top
# the sequencer's fire flop stood 180 um inside u_part0, where no spare
# group can go.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}

set flops {}
set points {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]] && [$inst isPlaced] &&
      ![string match spare_* [$inst getName]]} {
    lassign [txbf_spare_centre $inst] x y
    foreach box $blocks {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set edges [list [list [expr {$x - [$box xMin]}] [$box xMin] $y] [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
                        [list [expr {$y - [$box yMin]}] $x [$box yMin]] [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
      }
    }
    lappend flops $inst
    lappend points [list $x $y]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 1040 "No placed flop to place spare cells for"
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Every row's free spans, in database units, with placed cells, macros and
# hard blockages taken out. Cells from global placement still overlap, so a
# span is free of every one of them.
set ::txbf_spare_rows [dict create]
set ::txbf_spare_free [dict create]
set rows_at [dict create]
set index 0
foreach row [$block getRows] {
  set site [$row getSite]
  set box  [$row getBBox]
  dict set ::txbf_spare_rows $index [list [$box yMin] [$site getHeight] [$site getWidth] [$row getOrient]]
  dict lappend rows_at [$box yMin] [list $index [$box xMin] [$box xMax]]
  incr index
}
set row_height [$site getHeight]
set row_ys [lsort -integer [dict keys $rows_at]]
set lowest [lindex $row_ys 0]

set taken [dict create]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
foreach box $obstacles {
  set row_y [expr {$lowest + $row_height * (([$box yMin] - $lowest) / $row_height)}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    if {![dict exists $rows_at $row_y]} {
      continue
    }
    foreach entry [dict get $rows_at $row_y] {
      lassign $entry index row_x0 row_x1
      if {[$box xMax] > $row_x0 && [$box xMin] < $row_x1} {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    }
  }
}

dict for {index entries} $::txbf_spare_rows {
  lassign $entries row_y height site_width
  set row_box [[lindex [$block getRows] $index] getBBox]
  set cursor [$row_box xMin]
  set spans {}
  set blocked [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval start end
    if {$start > $cursor} {
      lappend spans [list $cursor [expr {$cursor + $site_width * (($start - $cursor) / $site_width)}]]
    }
    if {$end > $cursor} {
      set cursor [expr {[$row_box xMin] + $site_width * (($end - [$row_box xMin] + $site_width - 1) / $site_width)}]
    }
  }
  if {[$row_box xMax] > $cursor} {
    lappend spans [list $cursor [$row_box xMax]]
  }
  dict set ::txbf_spare_free $index $spans
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Groups go to the centres of the flop sets first. Any flop that legal sites
# still leave out of reach then gets a group of its own, nearest first.
set tie_low  [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set groups    0
set ::txbf_spare_held {}
set centres   {}
set spare_insts 0

proc txbf_spare_group {group x y flops points tie_low tie_high tie_fanout} {
  set block [ord::get_db_block]
  set members {}
  set low_pins  {}
  set high_pins {}
  set flop_inst ""
  foreach {name count} $::txbf_spare_cells {
    set master [[ord::get_db] findMaster $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [regsub {^sg13g2_(.*)_[0-9]+$} $name {\1}]
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$copy"]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        set flop_inst $inst
      }
    }
  }

  # Ties of at most the Liberty fanout each
  foreach {kind master pin pins} [list low $tie_low L_LO $low_pins high $tie_high L_HI $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set copy [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $master "spare_${group}_tie${kind}_$copy"]
      set net [odb::dbNet_create $block "spare_${group}_$kind$copy"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
    }
  }
  foreach inst $members {
    if {$inst ne $flop_inst} {
      lappend ::txbf_spare_held $inst
    }
  }

  # The flop shares the clock net of the nearest flop and stays free, since
  # the tree builder moves its clock pin. At the top only listed clock nets
  # get a tree, so the root net would leave it unbuffered.
  set nearest ""
  set nearest_distance inf
  foreach flop $flops point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 1044 "Flop [$nearest getName] next to spare group $group has no clock"
  }
  [$flop_inst findITerm CLK] connect $clock

  # Largest cells first, so they land nearest the target
  set sum_x 0.0
  set sum_y 0.0
  set by_width [lsort -integer -decreasing -index 0 [lmap inst $members {list [[$inst getMaster] getWidth] $inst}]]
  foreach inst [lmap entry $by_width {lindex $entry 1}] {
    lassign [txbf_spare_site [$inst getMaster] $x $y] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lassign [txbf_spare_centre $inst] cx cy
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
  }
  return [list [llength $members] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

foreach target [txbf_spare_targets $points] {
  lassign [txbf_spare_group $groups {*}$target $flops $points $tie_low $tie_high $tie_fanout] count cx cy
  lappend centres [list $cx $cy]
  incr spare_insts $count
  incr groups
}
set planned $groups

for {set round 0} {1} {incr round} {
  set uncovered {}
  set farthest 0.0
  foreach point $points {
    lassign $point x y
    set distance inf
    foreach centre $centres {
      set distance [expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::txbf_spare_reach} {
      lappend uncovered $point
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  if {$round >= 200} {
    lassign [lindex $uncovered 0] x y
    set first [lindex $flops [lsearch -exact $points [lindex $uncovered 0]]]
    utl::error FLW 1042 [format "%d flops are still over %.0f um from a spare group, the first %s at (%.1f, %.1f) um, the last group at (%.1f, %.1f) um" \
      [llength $uncovered] [expr {$::txbf_spare_reach / $dbu}] [$first getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {[lindex $centres end 0] / $dbu}] [expr {[lindex $centres end 1] / $dbu}]]
  }
  lassign [txbf_spare_group $groups {*}[lindex $uncovered 0] $flops $points $tie_low $tie_high $tie_fanout] count cx cy
  lappend centres [list $cx $cy]
  incr spare_insts $count
  incr groups
}

utl::info FLW 1043 [format "Spares: %d groups (%d extra for blocked sites), %d cells, farthest flop %.1f um from a group" \
  $groups [expr {$groups - $planned}] $spare_insts [expr {$farthest / $dbu}]]

# Gates and ties are held only once they are on the supplies, since
# global_connect skips a dont_touch cell
source $::env(TXBF_FLOW)/common/supplies.tcl
foreach inst $::txbf_spare_held {
  $inst setDoNotTouch 1
}
