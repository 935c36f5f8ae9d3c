# CLOCK TREE
# The tree builder spends skew on data paths unless a limit bounds it. The limit keeps the registers
# well inside the tile's latency window.
set ::cts_options {-max_skew 30}

# LAYER ASSIGNMENT
# laypnr holds a net to a range of layers with set_net_routing, for the top's clock trunks and channel hops.
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
