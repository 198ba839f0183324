set out $::env(HANDOFF_DIR)
read_db $::env(DB_IN)
set block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $out/cfe.lef

# netlists
# Fill, tap and decap cells have no signal pin, so the logical netlist leaves them out.
# The netlist with supplies keeps them for the chip's LVS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/cfe.v
write_verilog -include_pwr_gnd $out/cfe.pg.v

