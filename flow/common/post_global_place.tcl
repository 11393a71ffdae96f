# ==============================================================================
# post_global_place.tcl
# Scan chains stitched, then spare-cell groups added
# ==============================================================================

source $::env(TXBF_FLOW)/common/scan_stitch.tcl

source $::env(TXBF_FLOW)/common/spares.tcl
