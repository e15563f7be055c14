# ============================================================================
# route_capacity.tcl  Global-route capacity by layer
# ============================================================================

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
