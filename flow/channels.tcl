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
