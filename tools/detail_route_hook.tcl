# laypnr keeps the layer range of set_net_routing and routes -first_nets before the rest
set_net_routing -layers met3-met4 [get_nets $::clock_trunk_net_names]
set ::env(DETAILED_ROUTE_ARGS) [list -first_nets $::clock_trunk_net_names -verbose 1 -drc_report_iter_step 5]
puts "detailed route: [llength $::clock_trunk_net_names] trunk nets first"
