# The routed layout as sign-off will read it, with the trunk's special wiring
# turned into routed wiring in this session alone, for an extraction ahead of
# the routing session's own turn.
source [file join [file dirname [file normalize [info script]]] clock_trunk_routes.tcl]

read_db $::env(DB_IN)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "clock trunk: no clock_trunk rule in the database"
}
set half [[trunk_layer met3] getWidth]

set converted 0
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net clock_trunk_route]
    if {$property eq "NULL"} continue
    set routes [trunk_parse_routes [$property getValue]]
    trunk_convert_net $net [dict get $routes [lindex [dict keys $routes] 0]] $rule $half
    incr converted
}
if {!$converted} {
    error "clock trunk: no drawn trunk net in $::env(DB_IN)"
}
write_def $::env(DEF_OUT)
puts "clock trunk: $converted drawn trunk nets written as routed wiring to [file tail $::env(DEF_OUT)]"
