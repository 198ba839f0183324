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

# parasitics at the kit's minimum, nominal and maximum rules
# The technology LEF gives the cuts no resistance, so each takes the kit's figure per cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
foreach rules {min nom max} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/cfe.$rules.spef
}
