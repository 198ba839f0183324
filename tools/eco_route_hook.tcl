# laypnr: its own antenna cure could add cells, so the stage leaves antennas to
# its layer changes; set_net_routing holds a net to a layer range in both routers
set ::eco_detailed_route_args [list -verbose 1 -skip_antennas]

proc eco_route_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# opens and dead ends by metal alone, over every net, each listed in the log
proc eco_open_count {} {
    return [check_wiring -verbose]
}
