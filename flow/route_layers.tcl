# Routing layers and global-route reserves, for the congestion probe at placement and for routing

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserves below the kit's usual 0.65 on Metal2: the lane channels carry their key bus on Metal2 and Metal4, and
# at 0.65 the router sees a third of the channel's Metal2 tracks (R9's count assumes most of them).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
