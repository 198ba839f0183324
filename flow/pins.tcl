set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Every signal pin goes to its released layer, place and size, so that the
# block keeps its footprint and pin order in the chip. The IO placer then
# finds every pin fixed and places none.
set table [open $::env(PIN_TABLE)]
set placed 0
foreach line [split [read $table] \n] {
    switch -- [lindex $line 0] {
        die {
            set die [$block getDieArea]
            if {[lrange $line 1 end] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
                error "pins: die [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the pin table's [lrange $line 1 end]"
            }
        }
        pin {
            lassign $line - name direction layer_name x_low y_low x_high y_high
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pins: $name of the pin table is no port"
            }
            if {[$bterm getIoType] ne $direction} {
                error "pins: $name is [$bterm getIoType], the pin table has $direction"
            }
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
            $bpin setPlacementStatus FIRM
            incr placed
        }
    }
}
close $table

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pins: port [$bterm getName] is not in the pin table"
    }
}
puts "pins: $placed signal pins placed from the pin table"
