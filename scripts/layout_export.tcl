# ==============================================================================
# layout_export.tcl
# Shapes of one flow stage for pictures
# ==============================================================================

# Run through the flow's 'run' target. TXBF_STAGE names the stage and
# TXBF_IMAGE the stem of the files written. Rows of the shape file: kind,
# then the box in um.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TXBF_STAGE).odb $::env(TXBF_STAGE).sdc

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set shapes [open $::env(TXBF_IMAGE)_shapes.csv w]

proc write_box {channel kind box dbu} {
  puts $channel [format "%s,%.2f,%.2f,%.2f,%.2f" $kind \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

write_box $shapes die [$block getDieArea] $dbu

foreach blockage [$block getBlockages] {
  write_box $shapes [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox] $dbu
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $shapes macro [$inst getBBox] $dbu
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    write_box $shapes cell [$inst getBBox] $dbu
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [string match TopMetal* [[$box getTechLayer] getName]]} {
        write_box $shapes [[$box getTechLayer] getName] $box $dbu
      }
    }
  }
}

# Supply pins are either the partition's straps or the top's taps
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] eq "SIGNAL"} {
        set kind pin
      } elseif {[string match *_tap* [$bterm getName]]} {
        set kind tap
      } else {
        set kind [[$box getTechLayer] getName]
      }
      write_box $shapes $kind $box $dbu
    }
  }
}
close $shapes
