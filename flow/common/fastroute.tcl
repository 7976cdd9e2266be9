# ============================================================================
# fastroute.tcl
# Global-route layers and capacity adjustments
# ============================================================================

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set default_adjustment 0.3
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENT)]} {
  set default_adjustment $::env(ROUTING_LAYER_ADJUSTMENT)
}
set_global_routing_layer_adjustment $signal_layers $default_adjustment

# Crowding Metal2 slows detailed routing most, so it gives up the most
# capacity here.
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

set_routing_layers -signal $signal_layers
