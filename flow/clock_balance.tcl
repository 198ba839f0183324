# Leaf level of the pixel clock balanced once more on the routed layout, with
# the drawn trunk extracted as sign-off extracts it at the slow corner. Only
# changes that keep every trunk pin in place are made: registers move between
# leaf nets of the same branch (same clock gates, same polarity), and a leaf
# buffer is swapped only for a size whose input pin covers the old one's. The
# changes are written as a list for the routing session to apply and route.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set reach [expr {$::env(BALANCE_REACH) * $db_units}]
set margin $::env(BALANCE_MARGIN)
set trials_left $::env(BALANCE_TRIALS)
set setup_floor $::env(BALANCE_SETUP_FLOOR)
set hold_floor $::env(BALANCE_HOLD_FLOOR)
source [file join [file dirname [file normalize [info script]]] clock_trunk_routes.tcl]

# smaller sizes of each leaf driver's own family, largest first
set families {
    sky130_fd_sc_hd__clkbuf_ {16 8 4 2 1}
    sky130_fd_sc_hd__buf_ {16 12 8 6 4 2 1}
    sky130_fd_sc_hd__clkinv_ {16 8 4 2 1}
    sky130_fd_sc_hd__inv_ {16 12 8 6 4 2 1}
}
proc smaller_sizes {master} {
    global families
    foreach {prefix sizes} $families {
        if {[regexp "^${prefix}(\\d+)\$" $master -> size] && [lsearch $sizes $size] >= 0} {
            return [lmap other [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {expr {"$prefix$other"}}]
        }
    }
    return {}
}

# The trunk's contact on a leaf driver's input pin, as the layer and box that
# the pin must hold: the li1 of the contact's via, or the met1 of the stack.
proc trunk_contact {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set property [odb::dbStringProperty_find $net clock_trunk_route]
        if {$property eq "NULL"} {
            return {}
        }
        set routes [trunk_parse_routes [$property getValue]]
        foreach stack [dict get [lindex [dict values $routes] 0] stacks] {
            lassign $stack role name pin contact_x via_x stack_y line_y base
            if {$name ne [$inst getName] || $pin ne [[$iterm getMTerm] getName]} continue
            if {$base eq "li1"} {
                set layer li1
                set x $contact_x
            } else {
                set layer met1
                set x $via_x
            }
            foreach via_box [[trunk_via [expr {$base eq "li1" ? "L1M1_PR" : "M1M2_PR"}]] getBoxes] {
                if {[[$via_box getTechLayer] getName] eq $layer} {
                    return [list $pin $layer [expr {$x + [$via_box xMin]}] [expr {$stack_y + [$via_box yMin]}] \
                                [expr {$x + [$via_box xMax]}] [expr {$stack_y + [$via_box yMax]}]]
                }
            }
        }
    }
    return {}
}

# true if the pin of the instance, as now placed, holds the contact box
proc pin_holds {inst contact} {
    lassign $contact pin layer xl yl xh yh
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
            set x0 [expr {[$box xMin] + [$shape xMin]}]
            set x1 [expr {[$box xMin] + [$shape xMax]}]
            if {$flipped} {
                set y0 [expr {[$box yMin] + $height - [$shape yMax]}]
                set y1 [expr {[$box yMin] + $height - [$shape yMin]}]
            } else {
                set y0 [expr {[$box yMin] + [$shape yMin]}]
                set y1 [expr {[$box yMin] + [$shape yMax]}]
            }
            if {$xl >= $x0 && $xh <= $x1 && $yl >= $y0 && $yh <= $y1} {
                return 1
            }
        }
    }
    return 0
}

proc pin_of {name} {
    return [get_pins $name]
}

proc arrival {pin_name} {
    with_output_to_variable text [list report_arrival -digits 4 [pin_of $pin_name]]
    if {[regexp {\(pix_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    error "clock balance: no rising pix_clk arrival at $pin_name"
}

proc slew {pin_name} {
    return [get_property [pin_of $pin_name] slew_max_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# branch of a clock net: the clock gates above it, with their enables, and
# the count of inversions from the port, which a moved register must keep
proc branch {net} {
    global branches
    if {[info exists branches($net)]} {
        return $branches($net)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set result "port [[lindex [$net getBTerms] 0] getName]"
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[regexp {__(clk)?buf_} $master]} {
            set result [branch [dict get $inputs A]]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set result "not [branch [dict get $inputs A]]"
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set enables [lmap pin {GATE SCE} {expr {[dict exists $inputs $pin] ? [[dict get $inputs $pin] getName] : "-"}}]
            set result "gate $enables [branch [dict get $inputs CLK]]"
        } else {
            set result "cell [$inst getName]"
        }
    }
    set branches($net) $result
    return $result
}

# sinks: register clock pins and the macros' clock pins
set sinks [dict create]
foreach pin [all_registers -clock pix_clk -clock_pins] {
    dict set sinks [iterm_name [sta::sta_to_db_pin $pin]] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {clk0 clk1} {
            dict set sinks "[$inst getName]/$port" 1
        }
    }
}

# leaf nets with their sinks, and the registers that may move
set leaves [dict create]
set movable [dict create]
set arrivals [dict create]
set largest_fanout 0
set by_name [dict create]
foreach pin [all_registers -clock pix_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set by_name [iterm_name $iterm] $iterm
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach port {clk0 clk1} {
            dict set by_name "[$inst getName]/$port" [$inst findITerm $port]
        }
    }
}
dict for {name _} $sinks {
    set iterm [dict get $by_name $name]
    set net [$iterm getNet]
    dict lappend leaves $net $iterm
    dict set arrivals $name [arrival $name]
}
dict for {net iterms} $leaves {
    set largest_fanout [expr {max($largest_fanout, [llength $iterms])}]
    if {[string match clknet_read_* [$net getName]]} continue
    foreach iterm $iterms {
        if {![[$iterm getInst] isBlock]} {
            dict set movable [iterm_name $iterm] $iterm
        }
    }
}

# no leaf gets a slower clock pin than the tree already has at its worst, nor
# one over the aim at ss that keeps the registers under 150 ps at tt
set slew_limit 0.0
dict for {name _} $sinks {
    set slew_limit [expr {max($slew_limit, [slew $name])}]
}
set slew_limit [expr {min($slew_limit, $::env(BALANCE_SLEW))}]

proc extremes {} {
    global arrivals
    set values [dict values $arrivals]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# how far the sinks reach into the bands next to the two ends
proc excess {low high} {
    global arrivals
    set sum 0.0
    foreach value [dict values $arrivals] {
        if {$value > $high} {
            set sum [expr {$sum + $value - $high}]
        } elseif {$value < $low} {
            set sum [expr {$sum + $low - $value}]
        }
    }
    return $sum
}

# data paths may not lose slack below the floors, or below where they start
proc timing_ok {} {
    global setup_limit hold_limit
    return [expr {[sta::worst_slack_cmd max] >= $setup_limit && [sta::worst_slack_cmd min] >= $hold_limit}]
}

proc leaf_of {iterm} {
    return [$iterm getNet]
}

proc refresh {nets} {
    global arrivals leaves
    foreach net $nets {
        foreach iterm [dict get $leaves $net] {
            dict set arrivals [iterm_name $iterm] [arrival [iterm_name $iterm]]
        }
    }
}

proc refresh_all {} {
    global leaves
    refresh [dict keys $leaves]
}

proc leaf_slew_ok {nets} {
    global leaves slew_limit
    foreach net $nets {
        foreach iterm [dict get $leaves $net] {
            if {[slew [iterm_name $iterm]] > $slew_limit + 1e-4} {
                return 0
            }
        }
    }
    return 1
}

proc leaf_latest {net} {
    global leaves arrivals
    return [tcl::mathfunc::max {*}[lmap iterm [dict get $leaves $net] {dict get $arrivals [iterm_name $iterm]}]]
}

proc leaf_earliest {net} {
    global leaves arrivals
    return [tcl::mathfunc::min {*}[lmap iterm [dict get $leaves $net] {dict get $arrivals [iterm_name $iterm]}]]
}

proc move_register {iterm to} {
    global leaves
    set from [$iterm getNet]
    dict set leaves $from [lsearch -all -inline -not -exact [dict get $leaves $from] $iterm]
    $iterm disconnect
    $iterm connect $to
    dict lappend leaves $to $iterm
}

dict for {net iterms} $leaves {
    if {[$net getFirstOutput] eq "NULL"} {
        error "clock balance: leaf net [$net getName] has no driver"
    }
}
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
set setup_limit [expr {min($start_setup, $setup_floor)}]
set hold_limit [expr {min($start_hold, $hold_floor)}]
lassign [extremes] start_earliest start_latest
puts [format "clock balance: %d sinks on %d leaf nets, %d registers free to move; skew %.4f ns (%.4f to %.4f) at the start" \
    [dict size $sinks] [dict size $leaves] [dict size $movable] [expr {$start_latest - $start_earliest}] $start_earliest $start_latest]

# The latest leaf gives registers to earlier leaves of its branch within
# reach, and the earliest leaf first gets a smaller driver, then registers
# from later leaves within reach. A change stays only if the skew falls, or
# holds while the sinks near either end draw back.
set changes {}
set refused [dict create]
while {$trials_left > 0} {
    lassign [extremes] earliest latest
    set skew [expr {$latest - $earliest}]
    set band_low [expr {$earliest + $::env(BALANCE_BAND)}]
    set band_high [expr {$latest - $::env(BALANCE_BAND)}]
    set before [excess $band_low $band_high]
    set improved 0
    foreach side {late early} {
        if {$improved} break
        set end [expr {$side eq "late" ? $latest : $earliest}]
        set pin_name ""
        dict for {name value} $arrivals {
            if {$value == $end} {
                set pin_name $name
                break
            }
        }
        set net [leaf_of [dict get $by_name $pin_name]]
        set candidates {}
        if {$side eq "early"} {
            set driver [[$net getFirstOutput] getInst]
            set contact [trunk_contact $driver]
            if {[llength $contact]} {
                foreach size [smaller_sizes [[$driver getMaster] getName]] {
                    if {![dict exists $refused [list $driver $size]]} {
                        lappend candidates [list swap $driver $size -1]
                    }
                }
            }
        }
        # registers between this leaf and the leaves of its branch within reach
        set here [branch $net]
        dict for {other iterms} $leaves {
            if {$other eq $net || [branch $other] ne $here} continue
            if {$side eq "late"} {
                if {[leaf_latest $other] > $latest - $margin || [llength $iterms] >= $largest_fanout} continue
                set givers [lmap iterm [dict get $leaves $net] {expr {[dict exists $movable [iterm_name $iterm]] ? $iterm : [continue]}}]
                set target $other
            } else {
                if {[leaf_earliest $other] < $earliest + $margin || [llength [dict get $leaves $net]] >= $largest_fanout} continue
                set givers [lmap iterm $iterms {expr {[dict exists $movable [iterm_name $iterm]] ? $iterm : [continue]}}]
                set target $net
            }
            lassign [location [[$target getFirstOutput] getInst]] tx ty
            foreach iterm $givers {
                lassign [location [$iterm getInst]] x y
                set distance [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$distance <= $reach && ![dict exists $refused [list $iterm $target]]} {
                    lappend candidates [list move $iterm $target $distance]
                }
            }
        }
        foreach candidate [lsort -real -index end $candidates] {
            if {$trials_left <= 0} break
            incr trials_left -1
            lassign $candidate kind object target
            if {$kind eq "swap"} {
                set old [[$object getMaster] getName]
                $object swapMaster [[ord::get_db] findMaster $target]
                if {![pin_holds $object $contact]} {
                    $object swapMaster [[ord::get_db] findMaster $old]
                    dict set refused [list $object $target] 1
                    continue
                }
                refresh_all
                set nets [list [[lindex [lmap iterm [$object getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]]
            } else {
                set from [$object getNet]
                move_register $object $target
                refresh [list $from $target]
                set nets [list $from $target]
            }
            lassign [extremes] new_earliest new_latest
            set new_skew [expr {$new_latest - $new_earliest}]
            set better [expr {$new_skew < $skew - 1e-4 || ($new_skew < $skew + 1e-6 && [excess $band_low $band_high] < $before - 1e-4)}]
            if {$better && [leaf_slew_ok $nets] && [timing_ok]} {
                if {$kind eq "swap"} {
                    lappend changes [list swap [$object getName] $old $target]
                } else {
                    lappend changes [list move [iterm_name $object] [$from getName] [$target getName]]
                }
                set improved 1
                break
            }
            if {$kind eq "swap"} {
                $object swapMaster [[ord::get_db] findMaster $old]
                refresh_all
                dict set refused [list $object $target] 1
            } else {
                move_register $object $from
                refresh [list $from $target]
                dict set refused [list $object $target] 1
            }
        }
    }
    if {!$improved} break
}

lassign [extremes] end_earliest end_latest
set stream [open $::env(CHANGES_OUT) w]
puts $stream "# generated by flow/clock_balance.tcl: leaf changes of the pixel clock, applied before the trunk becomes routed wiring"
puts $stream [format "# skew %.4f ns (%.4f to %.4f) before, %.4f ns (%.4f to %.4f) expected after, at ss with the extracted trunk" \
    [expr {$start_latest - $start_earliest}] $start_earliest $start_latest [expr {$end_latest - $end_earliest}] $end_earliest $end_latest]
foreach change $changes {
    puts $stream [join $change " "]
}
close $stream
puts [format "clock balance: %d changes, skew %.4f ns (%.4f to %.4f) expected, %d trials left" \
    [llength $changes] [expr {$end_latest - $end_earliest}] $end_earliest $end_latest $trials_left]
