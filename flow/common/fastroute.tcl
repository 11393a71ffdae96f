# ==============================================================================
# fastroute.tcl
# Global-route layers and capacity adjustments
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Metal2 carries the cell and macro pin escapes, so it gets the largest
# reduction. This kept detailed routing short without crowding Metal2.
set adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

set in_range 0
set macro_layers {}
foreach {layer adjustment} $adjustments {
  if {$layer eq $::env(MIN_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    set_global_routing_layer_adjustment $layer $adjustment
    if {$layer in {Metal2 Metal3 Metal4}} {
      lappend macro_layers $layer
    }
  }
  if {$layer eq $::env(MAX_ROUTING_LAYER)} {
    set in_range 0
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAMs obstruct Metal2 to Metal4 with narrow gaps that the global router
# counts as capacity, and routes squeezed through them overflowed. Those
# layers are closed over every placed macro, except a margin at its edges
# where its pins are reached, so that no route crosses a macro below Metal5.
# Unplaced macros (at the floorplan's first pass) are skipped.
set macro_margin 10.0
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set region [list \
    [expr {[$box xMin] / $dbu + $macro_margin}] [expr {[$box yMin] / $dbu + $macro_margin}] \
    [expr {[$box xMax] / $dbu - $macro_margin}] [expr {[$box yMax] / $dbu - $macro_margin}]]
  foreach layer $macro_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
