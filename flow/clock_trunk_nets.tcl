# Needs the cells' timing views loaded, because a cell passes the clock
# exactly where its view has a combinational arc from the pin that the clock
# reaches. Registers and macros have none and end the walk.
proc clock_trunk_nets {block {ports {pix_clk fab_clk}}} {
    set trunk {}
    set visited [dict create]
    set arcs [dict create]
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port is missing or unconnected"
        }
        lappend pending [$bterm getNet] 1
    }

    while {[llength $pending]} {
        set pending [lassign $pending net is_port]
        if {[dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell_name [$master getName]

            # inputs of each cell type that reach an output combinationally
            if {![dict exists $arcs $cell_name]} {
                set through [dict create]
                set cell [lindex [get_lib_cells -quiet $cell_name] 0]
                if {$cell eq ""} {
                    if {![$master isBlock]} {
                        error "no timing view for $cell_name ([$inst getName]) on clock net [$net getName]"
                    }
                } else {
                    foreach arc_set [$cell timing_arc_sets] {
                        if {[$arc_set role] eq "combinational"} {
                            dict lappend through [[$arc_set from] name] [[$arc_set to] name]
                        }
                    }
                }
                dict set arcs $cell_name $through
            }

            set pin_name [[$iterm getMTerm] getName]
            if {![dict exists $arcs $cell_name $pin_name]} continue
            set drives_tree 1
            foreach output [lsort -unique [dict get $arcs $cell_name $pin_name]] {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next 0
                }
            }
        }
        if {$drives_tree || $is_port} {
            lappend trunk $net
        }
    }
    return $trunk
}
