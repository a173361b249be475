# PER-NET ROUTING
# laypnr's own set_net_routing gives nets a layer range and a length bound,
# which global and detailed routing and the repairs keep to. Nets behind
# buffers that repair adds later take over the same settings, and a net with
# a bound is routed ahead of the others and gives way last.
proc route_nets_within {nets layers max_length} {
  set_net_routing -layers $layers -max_length $max_length [get_nets $nets]
}
