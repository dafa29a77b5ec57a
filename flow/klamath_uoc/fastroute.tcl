# GLOBAL ROUTE CAPACITY
# The top's rows hold only port buffers, repeaters and a few thousand cells of its own, so the lower layers
# keep more of their tracks than in the partitions. The band carries the 359-bit fill bus on M4 and M6.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
