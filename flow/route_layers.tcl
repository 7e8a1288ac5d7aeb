# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve half of Metal2 and Metal3 for pin access, since the cells' pins
# crowd those layers. A reserve of 0.65 on Metal2 left it overflowing below
# the SRAMs' south edges.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
