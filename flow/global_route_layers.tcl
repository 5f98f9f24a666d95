# Metal2 and Metal3 keep some room for pin access beside the rails. Metal2 and Metal4 alone run
# upright through the 40 um gaps between the banks, so they keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
