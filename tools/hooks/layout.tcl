# Procedures of the layout program's own that the flow calls by a neutral name

# Route and estimate the given nets on a layer range only, such as M6-M7
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
