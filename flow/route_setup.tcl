# lighter use of met1 and met2, which the cells' pins crowd
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3-met4 0.10

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock nets on met3 and met4, signals on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Trunk nets are drawn before this stage and stay special until detailed
# routing is done. One that the trunk stage could not draw gets the rule here,
# and the routers keep it on met3 and met4 but for the ways into pins.
source $::env(CLOCK_TRUNK_NETS_TCL)
source $::env(GRADE_DIR)/clock_trunk.tcl
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set ::clock_trunk_net_names {}
set drawn 0
foreach net [clock_trunk_nets $block] {
    if {[$net isSpecial]} {
        incr drawn
        continue
    }
    $net setNonDefaultRule $rule
    lappend ::clock_trunk_net_names [$net getName]
}
if {[llength $::clock_trunk_net_names]} {
    source $::env(ROUTE_HOOK_TCL)
}
puts "clock trunk: $drawn nets drawn, [llength $::clock_trunk_net_names] left to the routers"
