# a placement without spare cells, which the floorplan check must reject
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
