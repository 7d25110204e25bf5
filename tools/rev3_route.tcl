# The router keeps a net to its layers, apart from the way into a pin, once
# set_net_routing names them; detailed_route's own layer bounds would route every
# net with wire above M4 anew.
proc route_layers_of_nets {nets bottom top} {
  set_net_routing -layers $bottom-$top [lmap net $nets {get_nets [$net getName]}]
}
