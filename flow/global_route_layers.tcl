# Global routing layers

# Hold back 15% of each layer for the detailed router, and only 5% of M6 and
# M7, whose straps are already blockages. The platform's 25% left 255 tracks
# of overflow at the inner corner of the L, where the lanes from the left arm
# cross the top of the bottom row's SRAMs.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M6-M7 0.05
