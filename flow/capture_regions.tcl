set block [ord::get_db_block]
set core [$block getCoreArea]
set db_units [$block getDbUnitsPerMicron]

# The registers that capture a macro port's read data stand beside that
# port's clock pin, so that the tree can drive the pin and its capture
# registers from one leaf buffer. Read data then changes no earlier than the
# registers' clock allows, with the whole clock path shared but the last net.
set box_width [expr {80 * $db_units}]
set box_depth [expr {30 * $db_units}]
set clearance [expr {8 * $db_units}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set box [$inst getBBox]
    foreach {clock_port data_port} {clk0 dout0 clk1 dout1} {
        set pin [$inst findITerm $clock_port]
        lassign [$pin getAvgXY] found x y
        set x_min [expr {max([$core xMin], $x - $box_width / 2)}]
        set x_max [expr {min([$core xMax], $x_min + $box_width)}]
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
            set y_max [expr {[$box yMin] - $clearance}]
            set y_min [expr {max([$core yMin], $y_max - $box_depth)}]
        } else {
            set y_min [expr {[$box yMax] + $clearance}]
            set y_max [expr {min([$core yMax], $y_min + $box_depth)}]
        }

        set captures [get_fanout -from [get_pins $macro/$data_port\[*\]] -endpoints_only -only_cells]
        set name [string map {. _} $macro]_$data_port
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x_min $y_min $x_max $y_max
        set group [odb::dbGroup_create $region $name]
        foreach cell $captures {
            $group addInst [$block findInst [get_full_name $cell]]
        }
        puts [format "%s: %d capture registers in (%.1f %.1f) (%.1f %.1f)" $name [llength $captures] \
            [expr {double($x_min) / $db_units}] [expr {double($y_min) / $db_units}] \
            [expr {double($x_max) / $db_units}] [expr {double($y_max) / $db_units}]]
    }
}
