# ==============================================================================
# fastroute.tcl
# Global-route layers and capacity adjustments
# ==============================================================================

# Metal2 carries the cell and macro pin escapes, so it gets the largest
# reduction. This kept detailed routing short without crowding Metal2.
set adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

set in_range 0
foreach {layer adjustment} $adjustments {
  if {$layer eq $::env(MIN_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$layer eq $::env(MAX_ROUTING_LAYER)} {
    set in_range 0
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
