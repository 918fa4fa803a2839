# Bank global routing layers

# Reserve 15% of each layer's tracks for the detailed router, under the
# platform's 25%. The pins of the data macros and the write pins beside the
# macro row leave through channels and margins only a few tracks wider than
# their nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

