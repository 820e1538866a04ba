# Global routing layers

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the clock nets on M5 and M6, which the tree's wire estimate assumed.
set_routing_layers -clock M5-M6
