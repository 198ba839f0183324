# laypnr holds listed nets to a layer range in both routers
set_net_routing -layers met3-met4 [get_nets $::clock_trunk_net_names]
