set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $db_units}]
set core_ly [expr {double([$core yMin]) / $db_units}]
set core_ux [expr {double([$core xMax]) / $db_units}]
set core_uy [expr {double([$core yMax]) / $db_units}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $db_units}]

# the eight SRAMs by master, with bank and channel from the wrapper's name
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {![regexp {u_sram_b([01])c([0-3])} [$inst getName] -> bank channel]} {
        error "macro [$inst getName] has no bank and channel in its name"
    }
    lappend macros [list $inst $bank $channel]
    set macro_width [expr {double([$master getWidth]) / $db_units}]
    set macro_height [expr {double([$master getHeight]) / $db_units}]
}
if {[llength $macros] != 8} {
    error "found [llength $macros] SRAM macros, not 8"
}

# columns: four channels of equal width and a middle gap of two
set spare [expr {$core_ux - $core_lx - 4 * $macro_width}]
set channel [expr {$site_width * floor($spare / 6.0 / $site_width)}]
set middle [expr {$spare - 4 * $channel}]
if {$channel < $::env(MIN_CHANNEL)} {
    error "channels of [format %.1f $channel] um are narrower than $::env(MIN_CHANNEL) um"
}

# rows: top edges on the routing grid, outer strips at least OUTER_STRIP wide
set grid $::env(MACRO_TOP_GRID)
set offset $::env(MACRO_TOP_OFFSET)
set north_top [expr {$grid * floor(($core_uy - $::env(OUTER_STRIP) - $offset) / $grid) + $offset}]
set south_top [expr {$grid * ceil(($core_ly + $::env(OUTER_STRIP) + $macro_height - $offset) / $grid) + $offset}]

foreach entry $macros {
    lassign $entry inst bank channel_index
    set x [expr {$core_lx + $channel + $channel_index * ($macro_width + $channel)}]
    if {$channel_index >= 2} {
        set x [expr {$x + $middle - $channel}]
    }
    if {$bank == 0} {
        set orient R0
        set y [expr {$north_top - $macro_height}]
    } else {
        set orient MX
        set y [expr {$south_top - $macro_height}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $db_units)}] [expr {round($y * $db_units)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s bank %d channel %d %s at %.3f %.3f top %.3f" [$inst getName] $bank $channel_index $orient \
        [expr {double([$box xMin]) / $db_units}] [expr {double([$box yMin]) / $db_units}] [expr {double([$box yMax]) / $db_units}]]
}
puts [format "channels %.2f um, middle gap %.2f um" $channel $middle]
