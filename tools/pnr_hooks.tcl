set_effort normal

# Routing bounds of named nets (the top's clock trunk): the router keeps them
# to the layers given, routes them first and gives way last, and holds each
# within its greatest length in microns.
proc net_routing_bounds {layers bounds} {
  set_net_routing -layers $layers [dict keys $bounds]
  dict for {name length} $bounds {
    set_net_routing -max_length $length $name
  }
}
