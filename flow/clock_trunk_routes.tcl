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
