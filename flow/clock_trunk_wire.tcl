# The trunk's special wiring becomes each net's own routed wiring once the
# signals are routed, and the keep-outs beside it are taken out.
source [file join [file dirname [file normalize [info script]]] clock_trunk_routes.tcl]

set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "clock trunk: no clock_trunk rule in the database"
}
set half [[trunk_layer met3] getWidth]

set converted 0
set keepouts [dict create]
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net clock_trunk_route]
    if {$property eq "NULL"} continue
    set text [$property getValue]
    set routes [trunk_parse_routes $text]
    set name [lindex [dict keys $routes] 0]
    set route [dict get $routes $name]
    foreach keepout [trunk_keepouts $route $half] {
        dict set keepouts $keepout 1
    }

    trunk_convert_net $net $route $rule $half
    odb::dbProperty_destroy $property
    incr converted
}

set property [odb::dbStringProperty_find $block clock_trunk_blockages]
if {$property ne "NULL"} {
    set cleared [dict create]
    foreach rect [split [$property getValue] "\n"] {
        if {$rect ne ""} {
            dict set cleared $rect 1
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[dict exists $cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            odb::dbBlockage_destroy $blockage
        }
    }
    odb::dbProperty_destroy $property
}

set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $keepouts $key]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "clock trunk: $converted nets kept as drawn through both routers and turned into routed wiring, $removed of [dict size $keepouts] keep-outs removed"

# the routed layout without the keep-outs, checked again by the router's own rules
set report [file join $::env(REPORTS_DIR) 5_route_drc_trunk.rpt]
drt::check_drc -output_file $report
set stream [open $report r]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "clock trunk: $violations routing violations on the routed layout with the trunk as routed wiring ($report)"
