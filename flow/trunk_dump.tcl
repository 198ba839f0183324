# Shapes on the trunk layers and the trunk nets' pins, for flow/trunk_route.py.
# Needs the cells' timing views and flow/clock_trunk_nets.tcl loaded.

proc rect_of {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc trunk_dump {block path} {
    set out [open $path w]

    # outline and rows
    puts $out "units [$block getDbUnitsPerMicron]"
    puts $out "die [rect_of [$block getDieArea]]"
    foreach row [$block getRows] {
        puts $out "row [rect_of [$row getBBox]]"
    }

    # fixed shapes: supply wiring, macros and ports
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    puts $out "shape [[$sbox getTechLayer] getName] [rect_of $sbox]"
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    puts $out "shape $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set transform [$inst getTransform]
        foreach box [$master getObstructions] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            puts $out "shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
        foreach iterm [$inst getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                puts $out "shape [$layer getName] [rect_of $rect]"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "shape [[$box getTechLayer] getName] [rect_of $box] [$bterm getName]"
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        puts $out "shape [[$box getTechLayer] getName] [rect_of $box]"
    }

    # trunk nets with their ports and pins
    foreach net [clock_trunk_nets $block] {
        puts $out "net [$net getName]"
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $out "port [$bterm getName] [[$box getTechLayer] getName] [rect_of $box]"
                }
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                puts $out "pin $role [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [rect_of [$inst getBBox]] [$layer getName] [rect_of $rect]"
            }
        }
    }

    # pins of other nets beside the trunk's cells, which a landing must leave free
    set rows [dict create]
    foreach net [clock_trunk_nets $block] {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set trunk_net_ids [dict create]
    set trunk_inst_ids [dict create]
    foreach net [clock_trunk_nets $block] {
        dict set trunk_net_ids [$net getId] 1
        foreach iterm [$net getITerms] {
            dict set trunk_inst_ids [[$iterm getInst] getId] 1
        }
    }
    set reach 3000
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        set near 0
        foreach span [dict get $rows [$box yMin]] {
            lassign $span xl xh
            if {[$box xMax] > $xl - $reach && [$box xMin] < $xh + $reach} {
                set near 1
                break
            }
        }
        if {!$near} continue
        set transform [$inst getTransform]
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [[$obstruction getTechLayer] getName]
            if {$layer ni {mcon met1}} continue
            set rect [odb::Rect]
            $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
            $transform apply $rect
            puts $out "obstruction [$box yMin] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $trunk_net_ids [$net getId]]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set kind [expr {[dict exists $trunk_inst_ids [$inst getId]] ? "held" : "movable"}]
                puts $out "other [$box yMin] [rect_of $rect] $kind"
            }
        }
    }
    close $out
}
