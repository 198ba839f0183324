# edits that the floorplan check must reject: the first cluster loses its
# xor2, one nand2 is left movable and the spare flop's clock comes off the tie
set block [ord::get_db_block]

set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_tie_0$} [$inst getName] -> name]} {
        lappend ties $name
    }
}
set cluster [lindex [lsort $ties] 0]
odb::dbInst_destroy [$block findInst ${cluster}_xor2_0]
[$block findInst ${cluster}_nand2_1] setPlacementStatus PLACED
[[$block findInst ${cluster}_sdff_0] findITerm CLK] disconnect
