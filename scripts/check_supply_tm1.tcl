# ==============================================================================
# check_supply_tm1.tcl
# Supply shapes up to TopMetal1 equal between two databases
# ==============================================================================

# Every wire and every via shape of VDD and VSS on Metal1 to TopMetal1, as
# absolute boxes, must be the same in both databases. Via cut layers and
# TopMetal2 are not compared.
proc fail {message} {
  puts "check_supply_tm1: ERROR: $message"
  exit 1
}

foreach name {SUPPLY_START SUPPLY_FINAL} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a database"
  }
}

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc shapes {path} {
  set db    [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set list  {}
  foreach net {VDD VSS} {
    set object [$block findNet $net]
    if {$object eq "NULL"} {
      fail "no net $net in $path"
    }
    foreach swire [$object getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in $::layers} {
            lappend list "$net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $::layers} {
            lappend list "$net $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
          }
        }
      }
    }
  }
  return [lsort $list]
}

set start [shapes $::env(SUPPLY_START)]
set final [shapes $::env(SUPPLY_FINAL)]
if {[llength $start] == 0} {
  fail "no supply shape on $layers in $::env(SUPPLY_START)"
}

set differences 0
foreach {label from to} [list removed $start $final added $final $start] {
  set other [dict create]
  foreach shape $to {
    dict incr other $shape
  }
  foreach shape $from {
    if {[dict exists $other $shape] && [dict get $other $shape] > 0} {
      dict incr other $shape -1
    } else {
      incr differences
      if {$differences <= 10} {
        puts "check_supply_tm1: $label $shape"
      }
    }
  }
}
puts "check_supply_tm1: [llength $start] and [llength $final] shapes, $differences differences"
if {$differences > 0} {
  exit 1
}
