# Clock trunk wiring as flow/trunk_route.py writes it: per net the stacks on
# its pins, the port's met4 and the edges of its met3 and met4 tree.

proc trunk_read_routes {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return [trunk_parse_routes $text]
}

proc trunk_parse_routes {text} {
    set routes [dict create]
    set net ""
    foreach line [split $text "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set words [split $line " "]
        switch [lindex $words 0] {
            net {
                set net [lindex $words 1]
                dict set routes $net [dict create stacks {} ports {} edges {}]
            }
            stack {
                dict with routes $net {
                    lappend stacks [lrange $words 1 end]
                }
            }
            port {
                dict with routes $net {
                    lappend ports [lrange $words 1 end]
                }
            }
            edge {
                dict with routes $net {
                    lappend edges [lrange $words 1 end]
                }
            }
            default {
                error "trunk routes: unread line: $line"
            }
        }
    }
    return $routes
}

# the route of one net as text again, kept on the net in the database
proc trunk_route_text {name route} {
    set lines [list "net $name"]
    foreach kind {stacks ports edges} word {stack port edge} {
        foreach entry [dict get $route $kind] {
            lappend lines "$word [join $entry { }]"
        }
    }
    return [join $lines "\n"]
}

proc trunk_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "trunk routes: no layer $name"
    }
    return $layer
}

proc trunk_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        error "trunk routes: no via $name"
    }
    return $via
}

# shapes of one net: wires as {layer xl yl xh yh}, vias as {via x y}
proc trunk_shapes {route half} {
    set wires {}
    set vias {}
    foreach stack [dict get $route stacks] {
        lassign $stack role inst pin contact_x via_x stack_y line_y base
        if {$base eq "li1"} {
            lappend vias [list L1M1_PR $contact_x $stack_y]
        }
        if {$contact_x != $via_x} {
            # the landing as the routed wire draws it, at the kit's minimum width
            set landing [[trunk_layer met1] getWidth]
            lappend wires [list met1 [expr {min($contact_x, $via_x) - $landing / 2}] [expr {$stack_y - $landing / 2}] \
                               [expr {max($contact_x, $via_x) + $landing / 2}] [expr {$stack_y + $landing / 2}]]
        }
        lappend vias [list M1M2_PR $via_x $stack_y] [list M2M3_PR $via_x $stack_y]
        lappend wires [list met3 [expr {$via_x - $half}] [expr {$stack_y - $half}] [expr {$via_x + $half}] [expr {$stack_y + $half}]]
        lappend wires [list met3 [expr {$via_x - $half}] [expr {min($stack_y, $line_y) - $half}] \
                           [expr {$via_x + $half}] [expr {max($stack_y, $line_y) + $half}]]
    }
    foreach port [dict get $route ports] {
        lassign $port name x pin_y line_y
        lappend wires [list met4 [expr {$x - $half}] [expr {min($pin_y, $line_y) - $half}] \
                           [expr {$x + $half}] [expr {max($pin_y, $line_y) + $half}]]
        lappend vias [list M3M4_PR $x $line_y]
    }
    # met3 runs along lines and met4 runs along columns, joined end to end
    set runs [dict create]
    foreach edge [dict get $route edges] {
        lassign $edge layer_a xa ya layer_b xb yb
        if {$layer_a != $layer_b} {
            lappend vias [list M3M4_PR $xa $ya]
            foreach layer {met3 met4} {
                lappend wires [list $layer [expr {$xa - $half}] [expr {$ya - $half}] [expr {$xa + $half}] [expr {$ya + $half}]]
            }
        } elseif {$layer_a == 3} {
            dict lappend runs [list met3 $ya] [list [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]]
        } else {
            dict lappend runs [list met4 $xa] [list [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
        }
    }
    dict for {key spans} $runs {
        lassign $key layer position
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
            } else {
                lappend merged [list $low $high]
            }
        }
        foreach span $merged {
            lassign $span low high
            if {$layer eq "met3"} {
                lappend wires [list met3 [expr {$low - $half}] [expr {$position - $half}] \
                                   [expr {$high + $half}] [expr {$position + $half}]]
            } else {
                lappend wires [list met4 [expr {$position - $half}] [expr {$low - $half}] \
                                   [expr {$position + $half}] [expr {$high + $half}]]
            }
        }
    }
    return [list $wires $vias]
}

# keep-outs beside the trunk on met3 and met4: a band from one to two minimum
# spacings off the trunk's shapes, which the router sees at minimum spacing
# from the trunk and keeps signals a further minimum spacing from
proc trunk_keepouts {route half} {
    set keepouts {}
    lassign [trunk_shapes $route $half] wires vias
    foreach name {met3 met4} {
        set grow [[trunk_layer $name] getSpacing]
        set shapes ""
        foreach wire $wires {
            lassign $wire layer xl yl xh yh
            if {$layer ne $name} continue
            set rect [odb::newSetFromRect $xl $yl $xh $yh]
            set shapes [expr {$shapes eq "" ? $rect : [odb::orSet $shapes $rect]}]
        }
        if {$shapes eq ""} continue
        set ring [odb::subtractSet [odb::bloatSet $shapes [expr {2 * $grow}]] [odb::bloatSet $shapes $grow]]
        foreach rect [odb::getRectangles $ring] {
            lappend keepouts [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $keepouts
}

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

# The special wiring of one net, which must still be exactly what the trunk
# stage drew, becomes its routed wiring under the trunk rule.
proc trunk_convert_net {net route rule half} {
    set name [$net getName]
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
}
