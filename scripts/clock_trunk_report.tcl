foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow clock_trunk_nets.tcl]
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set landing [expr {round($::env(TRUNK_LANDING) * $units)}]

# twice the kit's minimum width and spacing on the trunk layers
set trunk_layers {met3 met4}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getWidth] <= 0 || [$layer getSpacing] <= 0} {
        error "no minimum width or spacing for $name in the technology"
    }
    set least_width($name) [expr {2 * [$layer getWidth]}]
    set least_clearance($name) [expr {2 * [$layer getSpacing]}]
}

# Clearances are searched to 2 um, so a larger one prints as >2.00.
set reach [expr {2 * $units}]
set cell_size [expr {5 * $units}]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::units}]]
}

proc touches {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

proc root {node} {
    while {$::parent($node) != $node} {
        set ::parent($node) $::parent($::parent($node))
        set node $::parent($node)
    }
    return $node
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

if {[catch {clock_trunk_nets $block} trunk_nets]} {
    puts "clock trunk report: the trunk set could not be traced: $trunk_nets"
    exit 1
}
if {![llength $trunk_nets]} {
    puts "clock trunk report: no trunk nets found"
    exit 1
}

# trunk wiring: segments, patches and vias of every net
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
set grid [dict create]
foreach net $trunk_nets {
    set id [$net getId]
    set nodes($id) {}
    set length($id) [dict create]
    set narrowest($id) [dict create]
    set narrow($id) {}
    set off_layer($id) {}
    set faults($id) {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults($id) "not routed"
        continue
    }

    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [via_of $shape]
            lassign [$shape getViaXY] x y
            set boxes {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                lappend boxes [$layer getName] $rect
            }
            lappend nodes($id) [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] 0 $boxes]
            continue
        }
        set name [[$shape getTechLayer] getName]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$walker isPatch]} {
            lappend nodes($id) [list patch $name $name 0 [list $name $rect]]
            continue
        }
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set run [$shape getLength]
        lappend nodes($id) [list segment $name $name $run [list $name $rect]]
        dict incr length($id) $name $run
        if {$name ni {met1 met2 met3 met4}} {
            lappend off_layer($id) $name
        }
        if {![dict exists $narrowest($id) $name] || $width < [dict get $narrowest($id) $name]} {
            dict set narrowest($id) $name $width
        }
        if {$name in $trunk_layers && $width < $least_width($name)} {
            lappend narrow($id) [list $name $width $run $rect]
        }
    }

    # trunk-layer shapes into the grid for the clearance search
    foreach node $nodes($id) {
        foreach {name rect} [lindex $node 4] {
            if {$name ni $trunk_layers} continue
            lassign $rect xl yl xh yh
            for {set gx [expr {($xl - $reach) / $cell_size}]} {$gx <= ($xh + $reach) / $cell_size} {incr gx} {
                for {set gy [expr {($yl - $reach) / $cell_size}]} {$gy <= ($yh + $reach) / $cell_size} {incr gy} {
                    dict lappend grid "$name $gx $gy" [list $id $rect]
                }
            }
        }
    }
}

# met1 and met2 pieces, joined where their shapes touch on one layer
foreach net $trunk_nets {
    set id [$net getId]
    set lower {}
    set index 0
    foreach node $nodes($id) {
        foreach {name rect} [lindex $node 4] {
            if {$name ni {li1 met1 met2}} continue
            lappend lower $index
            break
        }
        incr index
    }
    array unset parent
    foreach a $lower {
        set parent($a) $a
    }
    foreach a $lower {
        foreach b $lower {
            if {$b <= $a} continue
            set joined 0
            foreach {name_a rect_a} [lindex $nodes($id) $a 4] {
                if {$name_a ni {met1 met2}} continue
                foreach {name_b rect_b} [lindex $nodes($id) $b 4] {
                    if {$name_a eq $name_b && [touches $rect_a $rect_b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set parent([root $a]) [root $b]
            }
        }
    }

    # pins of the net and the pieces that reach them
    set terminals {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals "port [$bterm getName]" $shapes
    }
    set piece_pins [dict create]
    set unreached {}
    foreach {terminal shapes} $terminals {
        set reached 0
        set index 0
        foreach node $nodes($id) {
            foreach {name rect} [lindex $node 4] {
                foreach {pin_layer pin_rect} $shapes {
                    if {$name eq $pin_layer && [touches $rect $pin_rect]} {
                        set reached 1
                        if {[info exists parent($index)]} {
                            dict lappend piece_pins [root $index] $terminal
                        }
                    }
                }
            }
            incr index
        }
        if {!$reached} {
            lappend unreached $terminal
        }
    }
    if {[llength $unreached]} {
        lappend faults($id) "pins not reached: [join $unreached {, }]"
    }

    # each piece is pin access or other met1/met2 wire
    set pieces [dict create]
    foreach node $lower {
        dict lappend pieces [root $node] $node
    }
    set access($id) {}
    set other($id) [dict create met1 0 met2 0]
    set stray($id) {}
    dict for {piece members} $pieces {
        set run [dict create met1 0 met2 0]
        set up 0
        set places {}
        foreach member $members {
            lassign [lindex $nodes($id) $member] kind bottom top piece_length boxes
            if {$kind eq "segment" && $bottom in {met1 met2}} {
                dict incr run $bottom $piece_length
            }
            if {$kind eq "via" && $bottom eq "met2" && $top eq "met3"} {
                set up 1
            }
            lappend places [lindex $boxes 1]
        }
        set pins [list]
        if {[dict exists $piece_pins $piece]} {
            set pins [lsort -unique [dict get $piece_pins $piece]]
        }
        set total [expr {[dict get $run met1] + [dict get $run met2]}]
        if {[llength $pins] == 1 && $up && $total <= $landing} {
            lappend access($id) [list [lindex $pins 0] [dict get $run met1] [dict get $run met2]]
        } elseif {$total > 0 || ![llength $pins]} {
            foreach name {met1 met2} {
                dict incr other($id) $name [dict get $run $name]
            }
            lassign [lindex $places 0] x y
            if {![llength $pins]} {
                set reason "on no pin"
            } elseif {[llength $pins] > 1} {
                set reason "joins [llength $pins] pins"
            } elseif {!$up} {
                set reason "no via to met3"
            } else {
                set reason "beyond the landing"
            }
            lappend stray($id) [format "met1 %s met2 %s um at (%s %s), %s %s" [microns [dict get $run met1]] \
                [microns [dict get $run met2]] [microns $x] [microns $y] $reason [join $pins {, }]]
        } else {
            # a bare via stack on one pin that reaches no met3
            lappend stray($id) "via stack without met3 at [join $pins {, }]"
        }
    }
}

# every shape of another net on met3 and met4, held against the grid
array set clearance {}
array set crowded {}
proc measure {name rect owner} {
    if {$name ni $::trunk_layers} return
    lassign $rect xl yl xh yh
    for {set gx [expr {$xl / $::cell_size}]} {$gx <= $xh / $::cell_size} {incr gx} {
        for {set gy [expr {$yl / $::cell_size}]} {$gy <= $yh / $::cell_size} {incr gy} {
            if {![dict exists $::grid "$name $gx $gy"]} continue
            foreach entry [dict get $::grid "$name $gx $gy"] {
                lassign $entry id trunk_rect
                if {$id == [lindex $owner 0]} continue
                lassign $trunk_rect txl tyl txh tyh
                set dx [expr {max(0, $xl - $txh, $txl - $xh)}]
                set dy [expr {max(0, $yl - $tyh, $tyl - $yh)}]
                if {$dx > $::reach || $dy > $::reach} continue
                set gap [expr {round(hypot($dx, $dy))}]
                set key "$id $name"
                if {![info exists ::clearance($key)] || $gap < [lindex $::clearance($key) 0]} {
                    set ::clearance($key) [list $gap [lindex $owner 1] $trunk_rect]
                }
                if {$gap < $::least_clearance($name)} {
                    set ::crowded($key,[lindex $owner 1]) 1
                }
            }
        }
    }
}

proc near_trunk {rect} {
    lassign $rect xl yl xh yh
    for {set gx [expr {$xl / $::cell_size}]} {$gx <= $xh / $::cell_size} {incr gx} {
        for {set gy [expr {$yl / $::cell_size}]} {$gy <= $yh / $::cell_size} {incr gy} {
            foreach name $::trunk_layers {
                if {[dict exists $::grid "$name $gx $gy"]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# signal wires
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set owner [list [$net getId] [$net getName]]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [via_of $shape]
            if {[[$via getTopLayer] getName] ni {met3 met4 met5}} continue
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![near_trunk $rect]} continue
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                measure [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $owner
            }
        } else {
            measure [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $owner
        }
    }
}

# supply wires and their vias
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set owner [list [$net getId] [$net getName]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                measure [[$box getTechLayer] getName] $rect $owner
                continue
            }
            if {![near_trunk $rect]} continue
            foreach part [$box getViaBoxes] {
                measure [[$part getTechLayer] getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] $owner
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set owner [list [expr {$net eq "NULL" ? -1 : [$net getId]}] "port [$bterm getName]"]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            measure [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner
        }
    }
}

# pins and obstructions of cells and macros that reach met3 or met4
set upper_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set found 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
                set found 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
                        set found 1
                    }
                }
            }
        }
        if {$found} {
            lappend upper_masters [$master getName]
        }
    }
}
set shifted [odb::Rect]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $upper_masters} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set owner [list [expr {$net eq "NULL" ? -1 : [$net getId]}] "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            measure [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner
        }
    }
    set owner [list -1 "[$inst getName] obstruction"]
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        $shifted init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $shifted
        measure [[$box getTechLayer] getName] [list [$shifted xMin] [$shifted yMin] [$shifted xMax] [$shifted yMax]] $owner
    }
}

# metal fill
foreach fill [$block getFills] {
    set rect [$fill getRect]
    measure [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {-1 fill}
}

# results per net
proc column {table key} {
    if {[dict exists $table $key]} {
        return [microns [dict get $table $key]]
    }
    return "-"
}

set report [open $::env(REPORT_OUT) w]
puts $report "# generated by scripts/clock_trunk_report.tcl from $::env(DB_IN)"
puts $report [format "# landing %s um; least width met3 %s, met4 %s um; least clearance met3 %s, met4 %s um; figures in um" \
    [microns $landing] [microns $least_width(met3)] [microns $least_width(met4)] \
    [microns $least_clearance(met3)] [microns $least_clearance(met4)]]
puts $report [format "%-28s %-6s %8s %7s %7s %7s %7s %8s %8s %6s %6s %6s %6s" \
    net result landings access1 access2 other1 other2 met3 met4 width3 width4 clear3 clear4]
set counts [dict create "no met3 or met4" 0 "met1 or met2 beyond the landings" 0 "off met1 to met4" 0 \
    "narrow met3 or met4" 0 "clearance" 0 "unmeasured" 0]
set failed 0
set landings 0
set longest 0
foreach net $trunk_nets {
    set id [$net getId]
    set lines $faults($id)
    if {[llength $faults($id)]} {
        dict incr counts unmeasured
    }

    set access1 0
    set access2 0
    foreach entry $access($id) {
        lassign $entry pin run1 run2
        incr access1 $run1
        incr access2 $run2
        set longest [expr {max($longest, $run1 + $run2)}]
    }
    incr landings [llength $access($id)]

    if {![dict exists $length($id) met3] && ![dict exists $length($id) met4]} {
        lappend lines "no met3 or met4 wire"
        dict incr counts "no met3 or met4"
    }
    if {[llength $stray($id)]} {
        foreach text $stray($id) {
            lappend lines "other $text"
        }
        dict incr counts "met1 or met2 beyond the landings"
    }
    if {[llength $off_layer($id)]} {
        lappend lines "wire on [join [lsort -unique $off_layer($id)] {, }]"
        dict incr counts "off met1 to met4"
    }
    if {[llength $narrow($id)]} {
        foreach piece $narrow($id) {
            lassign $piece name width run rect
            lassign $rect xl yl xh yh
            lappend lines [format "%s %s um wide over %s um at (%s %s)-(%s %s)" $name [microns $width] [microns $run] \
                [microns $xl] [microns $yl] [microns $xh] [microns $yh]]
        }
        dict incr counts "narrow met3 or met4"
    }

    set clear {}
    set tight 0
    foreach name $trunk_layers {
        if {[info exists clearance($id\ $name)]} {
            lassign $clearance($id\ $name) gap owner rect
            lappend clear [microns $gap]
            if {$gap < $least_clearance($name)} {
                set neighbours [llength [array names crowded "$id $name,*"]]
                lassign $rect xl yl xh yh
                lappend lines [format "%s clearance %s um to %s near (%s %s), %d other owners within %s um" $name \
                    [microns $gap] $owner [microns [expr {($xl + $xh) / 2}]] [microns [expr {($yl + $yh) / 2}]] \
                    $neighbours [microns $least_clearance($name)]]
                set tight 1
            }
        } elseif {[dict exists $length($id) $name]} {
            lappend clear ">[microns $reach]"
        } else {
            lappend clear "-"
        }
    }
    if {$tight} {
        dict incr counts clearance
    }

    if {[llength $lines]} {
        set result FAIL
        incr failed
    } else {
        set result ok
    }
    puts $report [format "%-28s %-6s %8d %7s %7s %7s %7s %8s %8s %6s %6s %6s %6s" [$net getName] $result \
        [llength $access($id)] [microns $access1] [microns $access2] [microns [dict get $other($id) met1]] \
        [microns [dict get $other($id) met2]] [column $length($id) met3] [column $length($id) met4] \
        [column $narrowest($id) met3] [column $narrowest($id) met4] {*}$clear]
    foreach line $lines {
        puts $report "    $line"
    }
}

set causes {}
dict for {cause count} $counts {
    lappend causes "$cause $count"
}
set summary [format "clock trunk report: %d trunk nets, %d pass, %d fail (%s); %d pins reached by landings, longest %s um of %s um" \
    [llength $trunk_nets] [expr {[llength $trunk_nets] - $failed}] $failed [join $causes ", "] $landings \
    [microns $longest] [microns $landing]]
puts $report "# $summary"
close $report
puts $summary
exit [expr {$failed ? 1 : 0}]
