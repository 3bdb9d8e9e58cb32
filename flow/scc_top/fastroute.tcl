# the upper layers keep more of their tracks for global routing than the platform's flat 0.25
# with 0.25 everywhere, the spine's overflow took 22 extra rounds to clear, and the rounds
# rerouted clock nets around it. In a probe of the clock-tree database, one level-2 clock net
# grew from 64 um of bounding box to 457 um of route, which put 480 ps into one branch of the tree.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
