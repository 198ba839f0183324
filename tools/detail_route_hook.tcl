# laypnr keeps the layer range of set_net_routing and routes -first_nets before the rest
set ::env(DETAILED_ROUTE_ARGS) [list -verbose 1 -drc_report_iter_step 5]
if {[llength $::clock_trunk_net_names]} {
    set_net_routing -layers met3-met4 [get_nets $::clock_trunk_net_names]
    lappend ::env(DETAILED_ROUTE_ARGS) -first_nets $::clock_trunk_net_names
}
puts "detailed route: [llength $::clock_trunk_net_names] trunk nets first"
