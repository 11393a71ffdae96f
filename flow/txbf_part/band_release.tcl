# ==============================================================================
# band_release.tcl
# Band logic released, then scan chains stitched
# ==============================================================================

# bands.tcl held each macro's own logic in its band during the main
# placement pass and kept everything else out. Both are undone, so that
# repair and legalization may use the bands. The floorplan's own hard
# keep-outs all cover a macro, while the band blockages cover none.
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set covers 0
  foreach macro $macros {
    if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] &&
        [$box xMax] >= [$macro xMax] && [$box yMax] >= [$macro yMax]} {
      set covers 1
    }
  }
  if {!$covers} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}

set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Band logic: $released cells released, $removed band blockages removed"

source $::env(TXBF_FLOW)/common/scan_stitch.tcl
