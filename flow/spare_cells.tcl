set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# band and strips from the two macro rows
set macro_boxes {}
set south_bottom [$core yMax]
set north_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
}
set band_low [$core yMin]
set band_high [$core yMax]
foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y_min == $south_bottom} {
        set band_low [expr {max($band_low, $y_max)}]
    } else {
        set band_high [expr {min($band_high, $y_min)}]
    }
}
if {$band_high <= $band_low} {
    error "spare cells: no band between the macro rows"
}

# tiles of at most 212 um, so no register is more than 150 um from a tile centre
set pitch_limit [expr {212 * $units}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_limit))}]
set band_rows [expr {int(ceil(double($band_high - $band_low) / $pitch_limit))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($band_high - $band_low) / $band_rows}]
set top_row [expr {$band_rows + 1}]
puts [format "spare grid: %d columns at %.1f um, %d band rows at %.1f um, one row in each strip" \
    $columns [expr {$pitch_x / $units}] $band_rows [expr {$pitch_y / $units}]]

# tile of a point; row 0 is the south strip and the top row the north strip
proc spare_tile {x y core south_bottom north_top band_low pitch_x pitch_y columns band_rows} {
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $pitch_x)))}]
    if {$y < $south_bottom} {
        return [list 0 $column]
    }
    if {$y > $north_top} {
        return [list [expr {$band_rows + 1}] $column]
    }
    set row [expr {min($band_rows - 1, max(0, int(($y - $band_low) / $pitch_y)))}]
    return [list [expr {$row + 1}] $column]
}

# registers as placed, and the tiles that hold one
set registers {}
set kept [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers [list [$inst getName] $x $y]
    dict set kept [spare_tile $x $y $core $south_bottom $north_top $band_low $pitch_x $pitch_y $columns $band_rows] 1
}
if {![llength $registers]} {
    error "spare cells: no registers placed"
}

# a cluster at each end of the band, level with the middle of its port pins
set added 0
foreach {patterns column} [list {of_*} 0 {is_* ev_*} [expr {$columns - 1}]] {
    set heights {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match [lindex $patterns 0] $name] && ![string match [lindex $patterns end] $name]} continue
        foreach pin [$bterm getBPins] {
            set box [lindex [$pin getBoxes] 0]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $heights]} {
        error "spare cells: no $patterns pins placed"
    }
    set y [lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]]
    set tile [list [lindex [spare_tile 0 $y $core $south_bottom $north_top $band_low $pitch_x $pitch_y $columns $band_rows] 0] $column]
    if {![dict exists $kept $tile]} {
        dict set kept $tile 1
        incr added
    }
    puts "spare cluster beside the $patterns pins: tile [join $tile _]"
}
puts "spare clusters added beside the port pins: $added"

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
set keep_out $macro_boxes
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# cluster layout in three rows of about 34 sites: type, count, master and
# the empty sites kept on each side
set layout {
    {{sdff 1 sdfxtp_1 0} {xor2 1 xor2_2 0}}
    {{mux2 1 mux2_2 0} {a21oi 1 a21oi_2 0} {and2 1 and2_2 0} {or2 1 or2_2 0} {nand2 1 nand2_2 0}}
    {{nand2 1 nand2_2 0} {nor2 2 nor2_2 0} {inv 2 inv_2 0} {tie 1 conb_1 1} {buf 1 buf_2 0} {diode 2 diode_2 0}}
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

# search offsets from the tile centre, nearest first
set offsets {}
for {set dy -40} {$dy <= 40} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx} {
        lappend offsets [list [expr {hypot($dx * 10 * $site_width, $dy * $row_height)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

set clusters {}
set spare_count 0
foreach tile [lsort -dictionary [dict keys $kept]] {
    lassign $tile row column
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    if {$row == 0} {
        set centre_y [expr {([$core yMin] + $south_bottom) / 2.0}]
    } elseif {$row == $top_row} {
        set centre_y [expr {($north_top + [$core yMax]) / 2.0}]
    } else {
        set centre_y [expr {$band_low + ($row - 0.5) * $pitch_y}]
    }
    set first_row [expr {max(0, [lsearch -bisect -integer $row_heights [expr {round($centre_y)}]] - 1)}]
    set start_x [expr {[$core xMin] + $site_width * round(($centre_x - 17 * $site_width - [$core xMin]) / $site_width)}]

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
        error "spare cells: no room for cluster $row $column"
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

# share of the placed cells and the farthest register
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
set farthest 0.0
set farthest_name ""
foreach register $registers {
    lassign $register name x y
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
puts [format "spare clusters: %d, %d spare cells, %.2f%% of %d placed cells" \
    [llength $clusters] $spare_count [expr {100.0 * $spare_count / $placed}] $placed]
puts [format "farthest register from a spare cluster: %.1f um (%s) over %d registers" \
    [expr {$farthest / $units}] $farthest_name [llength $registers]]
