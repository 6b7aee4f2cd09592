# ============================================================================
# fastroute.tcl    Global routing layers and capacity
# ============================================================================

set_routing_layers -signal Metal1-Metal5

set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Metal1 holds the followpins and the cells' own pins, so little of it is
# left for signals.
set_global_routing_layer_adjustment Metal1 0.8
