# lighter use of met1 and met2, which the cells' pins crowd
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock nets on met3 and met4, signals on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4
