# ==============================================================================
# place.tcl
# Edge cells released and scan chains stitched
# ==============================================================================

# The edge cells held during global placement go to the legalizer, which
# moves them to free sites nearby.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 1055 "Edge cells released: $released"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(TXBF_FLOW)/common/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source $::env(TXBF_FLOW)/common/spares.tcl
