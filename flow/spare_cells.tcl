set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free sites: row pieces by height, less fixed cells; the rows already stop
# short of the macro halos, and macros, blockages and regions are kept out whole
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $row_pieces]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# cluster layout in three rows of at most 48 sites: type, count, master and
# the empty sites kept on each side
set layout {
    {{sdff 1 sdfxtp_1 0} {xor2 1 xor2_2 0} {buf 1 buf_2 0}}
    {{mux2 1 mux2_2 0} {a21oi 1 a21oi_2 0} {and2 1 and2_2 0} {or2 1 or2_2 0} {nand2 1 nand2_2 0} {buf4 1 buf_4 0}}
    {{nand2 1 nand2_2 0} {nor2 1 nor2_2 0} {inv 2 inv_2 0} {tie 1 conb_1 1} {buf 2 buf_2 0} {diode 2 diode_2 0}}
}
set line_limit [expr {48 * $site_width}]

# first free site at or after x for a span of the given width in one row, or -1
proc spare_fit {x width y row_pieces taken site_width origin limit} {
    if {![dict exists $row_pieces $y]} {
        return -1
    }
    set moved 1
    while {$moved} {
        set moved 0
        if {$x + $width > $limit} {
            return -1
        }
        set inside 0
        foreach piece [dict get $row_pieces $y] {
            lassign $piece x_min x_max
            if {$x >= $x_min && $x + $width <= $x_max} {
                set inside 1
            }
        }
        if {!$inside} {
            return -1
        }
        if {![dict exists $taken $y]} {
            return $x
        }
        foreach span [dict get $taken $y] {
            lassign $span x_min x_max
            if {$x < $x_max && $x + $width > $x_min} {
                set x [expr {$x_max + ($site_width - ($x_max - $origin) % $site_width) % $site_width}]
                set moved 1
            }
        }
    }
    return $x
}

# search offsets from the planned centre, nearest first
set offsets {}
for {set dy -40} {$dy <= 40} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx} {
        lappend offsets [list [expr {hypot($dx * 10 * $site_width, $dy * $row_height)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# registers as placed and the signal pins
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} {
    error "spare cells: no registers placed"
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# cluster width from its widest row
set cluster_width 0
foreach line $layout {
    set width 0
    foreach entry $line {
        lassign $entry type count master_name pad
        set width [expr {$width + $count * ([[$db findMaster sky130_fd_sc_hd__$master_name] getWidth] + 2 * $pad * $site_width)}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

# Cluster centres come from a cover of the registers, the signal pins and
# the rows by their reaches, computed outside with margins for the clusters'
# own offsets and for the registers' later moves.
set plan_dir $::env(CFE_REPORT_DIR)
set stream [open $plan_dir/spare_layout.txt w]
puts $stream "units $units"
puts $stream "row_height $row_height"
puts $stream "cluster $cluster_width [expr {[llength $layout] * $row_height}]"
foreach y $row_heights {
    foreach piece [dict get $row_pieces $y] {
        puts $stream "row $y [lindex $piece 0] [lindex $piece 1]"
    }
}
foreach area $keep_out {
    puts $stream "keep_out $area"
}
foreach register $registers {
    puts $stream "register [lindex $register 1] [lindex $register 2]"
}
foreach pin $pins {
    puts $stream "pin [lindex $pin 1] [lindex $pin 2]"
}
close $stream
set margin $::env(SPARE_PLAN_MARGIN)
puts [exec python3 [file join $::env(CFE_FLOW_DIR) spare_plan.py] $plan_dir/spare_layout.txt $plan_dir/spare_plan.txt \
    --register-reach [expr {$::env(SPARE_REGISTER_REACH) - $::env(SPARE_REGISTER_MARGIN)}] --pin-reach [expr {$::env(SPARE_PIN_REACH) - $margin}] \
    --row-reach [expr {$::env(SPARE_ROW_REACH) - $margin}]]
set centres {}
set stream [open $plan_dir/spare_plan.txt]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        lappend centres $line
    }
}
close $stream

set clusters {}
set spare_count 0
set grid [expr {25 * $units}]
foreach centre $centres {
    lassign $centre centre_x centre_y
    set row [expr {int(($centre_y - [$core yMin]) / $grid)}]
    set column [expr {int(($centre_x - [$core xMin]) / $grid)}]
    if {[$block findNet spare_${row}_${column}_tie] ne "NULL"} {
        error "spare cells: two clusters in the 25 um square $row $column"
    }
    set first_row [expr {max(0, [lsearch -bisect -integer $row_heights [expr {round($centre_y)}]] - 1)}]
    set start_x [expr {[$core xMin] + $site_width * round(($centre_x - $cluster_width / 2 - [$core xMin]) / $site_width)}]

    set placement {}
    foreach offset $offsets {
        lassign $offset distance dx dy
        set row_index [expr {$first_row + $dy}]
        if {$row_index < 0 || $row_index + [llength $layout] > [llength $row_heights]} continue
        set line_start [expr {$start_x + $dx * 10 * $site_width}]
        set placement {}
        set box [list $line_start [lindex $row_heights $row_index] $line_start [lindex $row_heights $row_index]]
        set line_index $row_index
        foreach line $layout {
            set y [lindex $row_heights $line_index]
            set x $line_start
            foreach entry $line {
                lassign $entry type count master_name pad
                set master [$db findMaster sky130_fd_sc_hd__$master_name]
                for {set copy 0} {$copy < $count} {incr copy} {
                    set index [llength [lsearch -all -index 0 $placement $type]]
                    set span [expr {[$master getWidth] + 2 * $pad * $site_width}]
                    set x [spare_fit $x $span $y $row_pieces $taken $site_width [$core xMin] [expr {$line_start + $line_limit}]]
                    if {$x < 0} break
                    lappend placement [list $type $index $master [expr {$x + $pad * $site_width}] $y]
                    set x [expr {$x + $span}]
                }
                if {$x < 0} break
            }
            if {$x < 0} break
            lset box 2 [expr {max([lindex $box 2], $x)}]
            lset box 3 [expr {$y + $row_height}]
            incr line_index
        }
        if {$x < 0} {
            set placement {}
            continue
        }
        lassign $box x_min y_min x_max y_max
        foreach area $keep_out {
            lassign $area area_x_min area_y_min area_x_max area_y_max
            if {$x_min < $area_x_max && $x_max > $area_x_min && $y_min < $area_y_max && $y_max > $area_y_min} {
                set placement {}
                break
            }
        }
        if {[llength $placement]} break
    }
    if {![llength $placement]} {
        error "spare cells: no room for a cluster near $centre_x $centre_y"
    }

    # cells, fixed in their row's orientation, every input on the tie's low output
    set prefix spare_${row}_${column}
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach cell $placement {
        lassign $cell type index master x y
        set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
        foreach piece [dict get $row_pieces $y] {
            lassign $piece piece_min piece_max orient
            if {$x >= $piece_min && $x < $piece_max} {
                $inst setOrient $orient
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        if {$type eq "tie"} {
            [$inst findITerm LO] connect $tie_net
            dict lappend taken $y [list [expr {$x - $site_width}] [expr {$x + [$master getWidth] + $site_width}]]
        } elseif {$type ne "diode"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        $inst setDoNotTouch 1
        incr spare_count
    }
    $tie_net setDoNotTouch 1
    lassign $box x_min y_min x_max y_max
    lappend clusters [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
global_connect

# share of the placed cells and the farthest register and pin
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
puts [format "spare clusters: %d, %d spare cells, %.2f%% of %d placed cells" \
    [llength $clusters] $spare_count [expr {100.0 * $spare_count / $placed}] $placed]
foreach {kind points} [list registers $registers "signal pins" $pins] {
    set farthest 0.0
    set farthest_name ""
    foreach point $points {
        lassign $point name x y
        set nearest inf
        foreach cluster $clusters {
            lassign $cluster cluster_x cluster_y
            set nearest [expr {min($nearest, hypot($x - $cluster_x, $y - $cluster_y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name $name
        }
    }
    puts [format "farthest of %d %s from a spare cluster: %.1f um (%s)" [llength $points] $kind [expr {$farthest / $units}] $farthest_name]
}
