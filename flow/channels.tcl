set block [ord::get_db_block]
set core [$block getCoreArea]

# macro rows by their lower edge, each sorted west to east
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

# soft blockages over every gap beside a macro, the full height of its row
foreach y_min [dict keys $rows] {
    set edges [lsort -integer -index 0 [dict get $rows $y_min]]
    set y_max [lindex $edges 0 2]
    set left [$core xMin]
    foreach edge $edges {
        lassign $edge x_min x_max
        set blockage [odb::dbBlockage_create $block $left $y_min $x_min $y_max]
        $blockage setSoft
        set left $x_max
    }
    set blockage [odb::dbBlockage_create $block $left $y_min [$core xMax] $y_max]
    $blockage setSoft
}
puts "soft blockages: [llength [$block getBlockages]]"

# The bus pins enter through the south end of the middle gap, and their
# wires fan out into the band there; cells packed at the mouth of the gap
# leave met2 short by a track or two. A partial blockage thins them out in
# global placement. It starts above the capture registers of the macros
# beside the gap, which need their own boxes full.
set south_top 0
set gap_left 0
set gap_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    set south_top [expr {max($south_top, [$box yMax])}]
    if {[string match *c1* [$inst getName]]} {
        set gap_left [$box xMax]
    } elseif {[string match *c2* [$inst getName]]} {
        set gap_right [$box xMin]
    }
}
set units [$block getDbUnitsPerMicron]
set blockage [odb::dbBlockage_create $block [expr {$gap_left - 60 * $units}] [expr {$south_top + 45 * $units}] \
    [expr {$gap_right + 60 * $units}] [expr {$south_top + 250 * $units}]]
$blockage setMaxDensity 30
puts "partial blockage at the bus pins: [expr {($gap_right - $gap_left) / $units + 120}] x 205 um, 30%"
