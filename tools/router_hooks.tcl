# The router's own commands that layout scripts reach by name.

# Holds nets to a range of routing layers, as FIRST-LAST.
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
