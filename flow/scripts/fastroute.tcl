# GLOBAL ROUTE CAPACITY
# M6 carries the partitions' ports straight across the SRAM columns and the top's long buses, so it keeps
# more of its tracks than the stock quarter reserved on the lower layers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
