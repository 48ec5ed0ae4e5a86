# Global-route adjustments after the tree
# The tree, its pads and the SRAMs' hold buffers add about a third to the
# placed wire length, and with placement's adjustments (0.65 on Metal2, 0.5
# on Metal3) the router ended 50 rounds with 5,856 edges over. Routing and
# the ECO rounds leave it more.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Clock layers
# The trunk and branch nets, the only nets that the tree stage marks as
# clock nets, are kept to Metal4 and Metal5, where their double-width rule
# applies.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
