# trunk nets that the trunk stage left undrawn are routed first and kept on met3 and met4
source $::env(CLOCK_TRUNK_NETS_TCL)
set ::clock_trunk_net_names {}
foreach net [clock_trunk_nets [ord::get_db_block]] {
    if {![$net isSpecial]} {
        lappend ::clock_trunk_net_names [$net getName]
    }
}
source $::env(DETAIL_ROUTE_HOOK_TCL)
