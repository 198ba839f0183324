set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
if {$::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}
proc um {value} {
    global units
    expr {double($value) / $units}
}

# flow settings and the outline record
set settings [dict create]
foreach line [split [read [open $::env(CHECK_CONFIG)]] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
set outline [dict create]
foreach line [split [read [open $::env(CHECK_OUTLINE)]] \n] {
    if {[regexp {^(\w+) ([\d.]+)$} $line -> name value]} {
        dict set outline $name $value
    }
}

# outline: release 1.2's die and core from the pin table, 1.6 to 1, about 46% of cells, taps and macros
set core [$block getCoreArea]
set die [$block getDieArea]
set table_outline [dict create]
foreach line [split [read [open $::env(PIN_TABLE)]] \n] {
    if {[lindex $line 0] in {die core}} {
        dict set table_outline [lindex $line 0] [lrange $line 1 end]
    }
}
foreach {name box} [list die $die core $core] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set expected [expr {[dict exists $table_outline $name] ? [dict get $table_outline $name] : "none"}]
    result [expr {$found eq $expected}] "$name [join [lmap value $found {um $value}]] um, pin table [join [lmap value $expected {expr {$value eq "none" ? $value : [um $value]}}]]"
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect / [dict get $settings ASPECT_WIDTH_PER_HEIGHT] - 1) < 0.01}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set floorplan_utilization [expr {([dict get $outline cell_area_um2] + $tap_area + $macro_area) / $core_area}]
set target [dict get $settings UTILIZATION_TARGET]
result [expr {abs($floorplan_utilization - $target) < 0.01}] \
    [format "utilization at the floorplan %.3f (cells as synthesized at scan size, taps and macros), target %.2f" $floorplan_utilization $target]
set placed_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
result [expr {$placed_utilization < $target + 0.10}] \
    [format "utilization as placed %.3f, at most %.2f" $placed_utilization [expr {$target + 0.10}]]

# macros: two rows of four, bank 0 north in R0, bank 1 south in MX, column = channel
result [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros"
set by_slot [dict create]
foreach inst $macros {
    if {![regexp {u_sram_b([01])c([0-3])} [$inst getName] -> bank channel]} {
        result 0 "macro [$inst getName] is no u_sram_b{b}c{c}"
        continue
    }
    dict set by_slot $bank $channel $inst
    set expected [expr {$bank == 0 ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient], expected $expected"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] placement [$inst getPlacementStatus]"
    set top [um [[$inst getBBox] yMax]]
    set grid [dict get $settings MACRO_TOP_GRID]
    set offset [expr {fmod($top - [dict get $settings MACRO_TOP_OFFSET], $grid)}]
    result [expr {min($offset, $grid - $offset) < 0.003}] [format "%s top edge %.3f um on the %s um grid + %s" \
        [$inst getName] $top $grid [dict get $settings MACRO_TOP_OFFSET]]
}
set band_low 0
set band_high 0
if {[dict size $by_slot] == 2} {
    set band_low [um [[[dict get $by_slot 1 0] getBBox] yMax]]
    set band_high [um [[[dict get $by_slot 0 0] getBBox] yMin]]
    result [expr {$band_high > $band_low}] [format "band from %.1f to %.1f um between the rows" $band_low $band_high]
    set band_middle [expr {($band_low + $band_high) / 2}]
    foreach bank {0 1} {
        for {set channel 0} {$channel < 4} {incr channel} {
            set inst [dict get $by_slot $bank $channel]
            set box [$inst getBBox]
            if {$channel > 0} {
                set west [dict get $by_slot $bank [expr {$channel - 1}]]
                set gap [um [expr {[$box xMin] - [[$west getBBox] xMax]}]]
                result [expr {$gap >= [dict get $settings MIN_CHANNEL]}] \
                    [format "channel west of %s %.2f um" [$inst getName] $gap]
            }
            if {$bank == 1} {
                set north [dict get $by_slot 0 $channel]
                result [expr {[$box xMin] == [[$north getBBox] xMin]}] "column $channel aligned"
            }

            # port 0 faces the band
            set port0 {}
            set port1 {}
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set pin_box [$iterm getBBox]
                set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
                if {[string match dout0* $pin]} { lappend port0 $y }
                if {[string match dout1* $pin]} { lappend port1 $y }
            }
            set port0_distance [expr {abs([tcl::mathop::+ {*}$port0] / [llength $port0] - $band_middle)}]
            set port1_distance [expr {abs([tcl::mathop::+ {*}$port1] / [llength $port1] - $band_middle)}]
            result [expr {$port0_distance < $port1_distance}] "[$inst getName] turns port 0 toward the band"
        }
        set first [[dict get $by_slot $bank 0] getBBox]
        set last [[dict get $by_slot $bank 3] getBBox]
        foreach {name gap} [list west [um [expr {[$first xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$last xMax]}]]] {
            result [expr {$gap >= [dict get $settings MIN_CHANNEL]}] [format "bank %d %s end channel %.2f um" $bank $name $gap]
        }
    }
    foreach {name gap} [list north [um [expr {[$core yMax] - [[[dict get $by_slot 0 0] getBBox] yMax]}]] \
                             south [um [expr {[[[dict get $by_slot 1 0] getBBox] yMin] - [$core yMin]}]]] {
        result [expr {$gap == 0 || $gap >= [dict get $settings OUTER_STRIP]}] [format "%s strip %.2f um" $name $gap]
    }
}

# keep-outs: a soft blockage over every gap beside a macro, and no cell within the row halo
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
foreach bank {0 1} {
    if {![dict exists $by_slot $bank]} continue
    set edges [list [$core xMin]]
    for {set channel 0} {$channel < 4} {incr channel} {
        set box [[dict get $by_slot $bank $channel] getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [$core xMax]
    set row [[dict get $by_slot $bank 0] getBBox]
    foreach {left right} $edges {
        set covered 0
        foreach box $soft {
            if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= [$row yMin] && [$box yMax] >= [$row yMax]} {
                set covered 1
            }
        }
        result $covered [format "bank %d gap %.1f to %.1f um under a soft blockage" $bank [um $left] [um $right]]
    }
}
set halo [expr {round([dict get $settings MACRO_ROW_HALO] * $units) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "$intruders cells within [dict get $settings MACRO_ROW_HALO] um of a macro"

# pins: sides, layers met2 to met4, clocks at the middle of their edge
set sides {
    of_*       west
    is_*       east
    ev_*       east
    ahb_*      south
    fab_clk    south
    fab_rst_n  south
    pix_clk    north
    pix_rst_n  north
    scan_*     north
    test_mode  north
}
set allowed_layers {met2 met3 met4}
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern expected} $sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        lappend misplaced "$name (no side or not placed)"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set found [dict create west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
            south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $found] 0]
        if {$nearest ne $side || $layer ni $allowed_layers} {
            lappend misplaced "$name ($nearest, $layer)"
        } elseif {$side in {west east} && ($y < $band_low || $y > $band_high)} {
            lappend misplaced "$name (off the band)"
        } elseif {$name in {pix_clk fab_clk} && abs($x - $die_middle) > 5.0} {
            lappend misplaced "$name ([format %.1f [expr {$x - $die_middle}]] um from the middle)"
        }
    }
}
result [expr {![llength $misplaced]}] "pins on their sides and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# routing layers: signals met1 to met4, met5 for the supplies alone
result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq "met4"}] \
    "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set met5_signals [regexp -all {\mmet5\M} [string range $text $nets_start $nets_end]]
unset text
result [expr {$met5_signals == 0}] "$met5_signals signal wires on met5"
set met5_supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                incr met5_supplies
            }
        }
    }
}
result [expr {$met5_supplies > 0}] "$met5_supplies met5 supply straps"

# scan chains: seven on pix_clk within 10%, one on fab_clk, each whole from scan_in to scan_out
set chains [dict create]
set current ""
foreach line [split [read [open $::env(CHECK_CHAINS)]] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        set current $index
        dict set chains $index clock $clock
        dict set chains $index flops {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict with chains $current { lappend flops $name }
    }
}
set pix_lengths {}
set fab_lengths {}
foreach index [dict keys $chains] {
    set length [llength [dict get $chains $index flops]]
    if {[dict get $chains $index clock] eq "pix_clk"} {
        lappend pix_lengths $length
    } else {
        lappend fab_lengths $length
    }
}
result [expr {[llength $pix_lengths] == [dict get $settings PIX_SCAN_CHAINS] && [llength $fab_lengths] == [dict get $settings FAB_SCAN_CHAINS]}] \
    "[llength $pix_lengths] pix_clk chains and [llength $fab_lengths] fab_clk chain"
if {[llength $pix_lengths]} {
    set longest [tcl::mathfunc::max {*}$pix_lengths]
    set shortest [tcl::mathfunc::min {*}$pix_lengths]
    result [expr {$longest - $shortest <= 0.10 * $longest}] "pix_clk chain lengths $shortest to $longest"
}

# the net that a scan input takes its value from, back through buffers and inverter pairs
proc scan_source {net} {
    set inversions 0
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_} [$master getName] -> kind]} continue
            set next [[[$iterm getInst] findITerm A] getNet]
            if {[string match *inv $kind]} {
                incr inversions
            }
        }
        if {$next eq ""} {
            return [expr {$inversions % 2 ? "" : $net}]
        }
        set net $next
    }
}

set listed [dict create]
foreach index [dict keys $chains] {
    foreach name [dict get $chains $index flops] {
        dict incr listed $name
    }
}
foreach index [lsort -integer [dict keys $chains]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set broken ""
    foreach name [dict get $chains $index flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set broken "$name is missing"
            break
        }
        if {[scan_source [[$inst findITerm SCD] getNet]] ne $net} {
            set broken "$name/SCD is not on the chain"
            break
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$broken eq "" && [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $net} {
        set broken "scan_out\[$index\] is not on the last Q"
    }
    result [expr {$broken eq ""}] "chain $index whole[expr {$broken eq "" ? "" : ": $broken"}]"

    # the last flop must not feed a synchronizer's next stage
    set last [$block findInst [lindex [dict get $chains $index flops] end]]
    set feeds_stage 0
    if {$last ne "NULL"} {
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match [dict get $settings SYNC_STAGE_PATTERN] [[$iterm getInst] getName]]} {
                set feeds_stage 1
            }
        }
    }
    result [expr {!$feeds_stage}] "chain $index does not end on a synchronizer stage"
}
set unstitched 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
        incr unstitched
    }
}
set repeated [llength [lmap {name count} $listed {if {$count > 1} {set name} else continue}]]
result [expr {$unstitched == 0 && $repeated == 0}] "$unstitched scan flops on no chain, $repeated on more than one"

# spare clusters: the mix, FIXED, every input on the cluster's tie low and nothing else connected
set mix {
    nand2 {2 nand2_2} nor2 {1 nor2_2} inv {2 inv_2} and2 {1 and2_2} or2 {1 or2_2} xor2 {1 xor2_2}
    mux2 {1 mux2_2} a21oi {1 a21oi_2} buf {3 buf_2} buf4 {1 buf_4} sdff {1 sdfxtp_1} diode {2 diode_2} tie {1 conb_1}
}
set clusters [dict create]
set by_type [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> row column type index]} {
        result 0 "spare [$inst getName] is not named spare_<row>_<column>_<type>_<index>"
        continue
    }
    dict lappend clusters "${row}_$column" $inst
    dict incr by_type $type
}
result [expr {[dict size $clusters] > 0}] "[dict size $clusters] spare clusters of [tcl::mathop::+ 0 {*}[dict values $by_type]] cells"
puts "spare cells by type: [join [lmap {type count} $by_type {format "%s %d" $type $count}] {, }]"
set bad_mix {}
set used [dict create]
set bad_status {}
set bad_tie {}
set cluster_centres {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set counts [dict create]
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach inst [dict get $clusters $cluster] {
        regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
        if {![dict exists $mix $type] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__[lindex [dict get $mix $type] 1]"} {
            lappend bad_mix "[$inst getName] [[$inst getMaster] getName]"
        }
        dict incr counts $type
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend bad_status "[$inst getName] [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    dict for {type entry} $mix {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$found != [lindex $entry 0]} {
            lappend bad_mix "spare_$cluster: $found $type"
        }
    }
    lappend cluster_centres [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]

    set tie_net [$block findNet spare_${cluster}_tie]
    set tie [$block findInst spare_${cluster}_tie_0]
    if {$tie_net eq "NULL" || $tie eq "NULL" || [[$tie findITerm LO] getNet] ne $tie_net} {
        lappend bad_tie "spare_${cluster}_tie is not the tie's low output"
        continue
    }
    if {[llength [$tie_net getBTerms]]} {
        lappend bad_tie "spare_${cluster}_tie reaches a port"
    }
    foreach iterm [$tie_net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
            lappend bad_tie "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on spare_${cluster}_tie"
        }
    }
    foreach inst [dict get $clusters $cluster] {
        regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type

        # a spare that a change uses has an input off the tie or a connected output
        set in_use 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || $type eq "tie"} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne $tie_net} {
                set in_use 1
            }
        }
        if {$in_use} {
            dict lappend used $type [$inst getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
                    lappend bad_tie "[$inst getName]/[$mterm getName] in use but left open"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {$type eq "tie" && $pin eq "LO"} continue
            if {$type ne "diode" && $type ne "tie" && [$mterm getIoType] eq "INPUT"} {
                if {$net ne $tie_net} {
                    lappend bad_tie "[$inst getName]/$pin not on spare_${cluster}_tie"
                }
            } elseif {$net ne "NULL"} {
                lappend bad_tie "[$inst getName]/$pin on [$net getName]"
            }
        }
    }
}
result [expr {![llength $bad_mix]}] "spare cluster mix[expr {[llength $bad_mix] ? ": [lrange $bad_mix 0 5]" : ""}]"
result [expr {![llength $bad_status]}] "spare cells FIXED[expr {[llength $bad_status] ? ": [lrange $bad_status 0 5]" : ""}]"
result [expr {![llength $bad_tie]}] "unused spare inputs on their cluster's tie low, outputs, HI and diodes open[expr {[llength $bad_tie] ? ": [lrange $bad_tie 0 5]" : ""}]"
set used_count [tcl::mathop::+ 0 {*}[lmap {type names} $used {llength $names}]]
set spare_count [tcl::mathop::+ 0 {*}[dict values $by_type]]
puts "spare cells in use: $used_count of $spare_count, [expr {$spare_count - $used_count}] unused[expr {$used_count ? " ([join [lmap {type names} $used {format "%s %d" $type [llength $names]}] {, }])" : ""}]"

# reach of the clusters: every register, every signal pin and every point of
# the rows, and the spares' share of the placed cells
if {[llength $cluster_centres]} {
    set farthest_of [dict create]
    foreach {kind limit} {registers 150.0 "signal pins" 200.0} {
        set points {}
        if {$kind eq "registers"} {
            foreach inst [$block getInsts] {
                if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
                set box [$inst getBBox]
                lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        } else {
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND}} continue
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend points [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
        }
        set farthest 0.0
        set farthest_name none
        foreach point $points {
            lassign $point name x y
            set nearest inf
            foreach centre $cluster_centres {
                lassign $centre centre_x centre_y
                set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_name $name
            }
        }
        result [expr {[llength $points] > 0 && [um $farthest] <= $limit}] \
            [format "farthest of %d %s from a spare cluster %.1f um (%s), at most %.0f um" [llength $points] $kind [um $farthest] $farthest_name $limit]
    }

    # every row, sampled each 5 um and at both ends of each piece, against the
    # clusters whose rows lie within 400 um
    set step [expr {5 * $units}]
    set farthest 0.0
    set farthest_point none
    set sampled 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set near {}
        foreach centre $cluster_centres {
            lassign $centre centre_x centre_y
            if {abs($centre_y - $y) <= 400 * $units} {
                lappend near $centre_x [expr {($centre_y - $y) * ($centre_y - $y)}]
            }
        }
        if {![llength $near]} {
            set farthest inf
            set farthest_point "row [$row getName]"
            continue
        }
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend xs $x
        }
        lappend xs [$box xMax]
        foreach x $xs {
            set nearest inf
            foreach {centre_x dy2} $near {
                set nearest [expr {min($nearest, ($centre_x - $x) * ($centre_x - $x) + $dy2)}]
            }
            incr sampled
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_point [format "%.1f %.1f" [um $x] [um $y]]
            }
        }
    }
    set farthest [expr {sqrt($farthest)}]
    result [expr {[um $farthest] <= 300.0}] \
        [format "farthest of %d row points from a spare cluster %.1f um (at %s um), at most 300 um" $sampled [um $farthest] $farthest_point]

    set placed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$master getName]] \
                || [string match *__fill_* [$master getName]]} continue
        incr placed
    }
    set share [expr {100.0 * $spare_count / $placed}]
    result [expr {$share >= 2.5 && $share <= 3.5}] \
        [format "spare cells %d of %d placed cells, %.2f%%, within 2.5%% to 3.5%%" $spare_count $placed $share]
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
