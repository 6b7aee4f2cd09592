# ============================================================================
# fastroute.tcl    Global routing layers and capacity
# ============================================================================

# The clock trunks and the upper levels of the trees, the clock nets that
# reach no register or macro, keep to the three upper signal layers.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Metal1 holds the followpins and the cells' own pins, so little of it is
# left for signals.
set_global_routing_layer_adjustment Metal1 0.8
