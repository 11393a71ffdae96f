# ==============================================================================
# taps.tcl
# Supply taps on the upper trunk row
# ==============================================================================

# Five taps per rail, evenly spread along the strip, as 20 x 20 um pins on
# the TopMetal2 trunk nearest the north edge.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set dbu   [$block getDbUnitsPerMicron]
set size  [expr {20 * $dbu}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Highest TopMetal2 strap of this net
  set trunk ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {$trunk eq "" || [$box yMin] > [lindex $trunk 1]} {
        set trunk [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign $trunk trunk_x0 trunk_y0 trunk_x1 trunk_y1

  for {set tap 0} {$tap < 5} {incr tap} {
    set centre [expr {round(($die_x0 + ($die_x1 - $die_x0) * (2 * $tap + 1) / 10.0) * $dbu)}]
    set bterm [odb::dbBTerm_create $net "${net_name}_tap$tap"]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$centre - $size / 2}] $trunk_y0 [expr {$centre + $size / 2}] $trunk_y1
    $bpin setPlacementStatus FIRM
  }
  puts "Taps: five on $net_name at y [expr {$trunk_y0 / double($dbu)}] to [expr {$trunk_y1 / double($dbu)}] um"
}
