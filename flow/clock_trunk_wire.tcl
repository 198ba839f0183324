# The trunk's special wiring becomes each net's own routed wiring once the
# signals are routed, and the keep-outs beside it are taken out.
source [file join [file dirname [file normalize [info script]]] clock_trunk_routes.tcl]

set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "clock trunk: no clock_trunk rule in the database"
}
set half [[trunk_layer met3] getWidth]

proc trunk_key {layer x y} {
    return "$layer $x $y"
}

# node graph of one net: stacks, port, and the met3 and met4 tree
proc trunk_graph {route} {
    set links [dict create]
    set root ""
    foreach stack [dict get $route stacks] {
        lassign $stack role inst pin contact_x via_x stack_y line_y base
        set chain [list [trunk_key met1 $via_x $stack_y] M1M2_PR [trunk_key met2 $via_x $stack_y] \
                       M2M3_PR [trunk_key met3 $via_x $stack_y] met3 [trunk_key met3 $via_x $line_y]]
        if {$base eq "li1"} {
            set chain [concat [list [trunk_key li1 $contact_x $stack_y] L1M1_PR [trunk_key met1 $contact_x $stack_y] met1] $chain]
        }
        for {set index 0} {$index + 2 < [llength $chain]} {incr index 2} {
            lassign [lrange $chain $index [expr {$index + 2}]] a link b
            if {$a ne $b} {
                dict lappend links $a [list $b $link]
                dict lappend links $b [list $a $link]
            }
        }
        if {$role eq "driver"} {
            set root [lindex $chain 0]
        }
    }
    foreach port [dict get $route ports] {
        lassign $port name x pin_y line_y
        set a [trunk_key met4 $x $pin_y]
        set b [trunk_key met4 $x $line_y]
        set c [trunk_key met3 $x $line_y]
        dict lappend links $a [list $b met4]
        dict lappend links $b [list $a met4] [list $c M3M4_PR]
        dict lappend links $c [list $b M3M4_PR]
        set root $a
    }
    foreach edge [dict get $route edges] {
        lassign $edge layer_a xa ya layer_b xb yb
        set a [trunk_key met$layer_a $xa $ya]
        set b [trunk_key met$layer_b $xb $yb]
        set link [expr {$layer_a == $layer_b ? "met$layer_a" : "M3M4_PR"}]
        dict lappend links $a [list $b $link]
        dict lappend links $b [list $a $link]
    }
    if {$root eq ""} {
        error "clock trunk: route without a driver"
    }
    return [list $root $links]
}

# Straight runs through points where nothing branches become one segment,
# since the extraction charges each segment's end extensions as wire.
proc trunk_contract {links root} {
    foreach node [dict keys $links] {
        if {$node eq $root || ![dict exists $links $node]} continue
        set entries [dict get $links $node]
        if {[llength $entries] != 2} continue
        lassign $entries first second
        lassign $first a link_a
        lassign $second b link_b
        if {$link_a ne $link_b || $link_a ni {met1 met2 met3 met4}} continue
        lassign $node layer x y
        lassign $a layer_a xa ya
        lassign $b layer_b xb yb
        if {!(($xa == $x && $xb == $x) || ($ya == $y && $yb == $y))} continue
        dict set links $a [concat [lsearch -all -inline -not -exact [dict get $links $a] [list $node $link_a]] [list [list $b $link_a]]]
        dict set links $b [concat [lsearch -all -inline -not -exact [dict get $links $b] [list $node $link_a]] [list [list $a $link_a]]]
        dict unset links $node
    }
    return $links
}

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

    # the special wiring must still be exactly what the trunk stage drew
    lassign [trunk_shapes $route $half] wires vias
    set expected [lsort [concat $wires $vias]]
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                lappend found [list [[$sbox getTechVia] getName] $x $y]
            } else {
                lappend found [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        odb::dbSWire_destroy $swire
    }
    if {[lsort $found] ne $expected} {
        error "clock trunk: the wiring of $name changed between the trunk stage and now"
    }
    $net clearSpecial
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
        error "clock trunk: $name was routed by the router as well"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire

    lassign [trunk_graph $route] root links
    set links [trunk_contract $links $root]
    lassign $root layer x y
    set layer_rule [$rule getLayerRule [trunk_layer $layer]]
    if {$layer in {met3 met4}} {
        $encoder newPath [trunk_layer $layer] ROUTED $layer_rule
    } else {
        $encoder newPath [trunk_layer $layer] ROUTED
    }
    set junction($root) [$encoder addPoint $x $y]
    set pending [list $root]
    set seen [dict create $root 1]
    while {[llength $pending]} {
        set pending [lassign $pending node]
        foreach entry [dict get $links $node] {
            lassign $entry next link
            if {[dict exists $seen $next]} continue
            dict set seen $next 1
            lassign $next next_layer next_x next_y
            if {[string match met* $link]} {
                if {$link in {met3 met4}} {
                    $encoder newPath $junction($node) ROUTED [$rule getLayerRule [trunk_layer $link]]
                } else {
                    $encoder newPath $junction($node) ROUTED
                }
                set junction($next) [$encoder addPoint $next_x $next_y]
            } else {
                $encoder newPath $junction($node) ROUTED
                set junction($next) [$encoder addTechVia [trunk_via $link]]
                # a square of the trunk's width on met3 and met4 at each via meets the minimum area
                if {$next_layer in {met3 met4}} {
                    $encoder addRect -$half -$half $half $half
                }
            }
            lappend pending $next
        }
    }
    $encoder end
    if {[dict size $seen] != [dict size $links]} {
        error "clock trunk: $name: [expr {[dict size $links] - [dict size $seen]}] points not joined to the driver"
    }
    array unset junction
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
