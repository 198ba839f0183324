# edits that the floorplan check must reject: a south macro turned to R0,
# an object finder pin moved to the east edge and a chain cut after its first flop
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_sram_b1c2* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

set bterm [$block findBTerm of_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y_min [$box yMin]
set y_max [$box yMax]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_min [$die xMax] $y_max
$pin setPlacementStatus PLACED

set first [lindex [split [read [open $::env(CHECK_CHAINS)]] \n] 2]
set flop [$block findInst [string trim $first]]
[$flop findITerm Q] disconnect
