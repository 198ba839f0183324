# one corner per session, so that each timing view gets its own corner's delays
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

define_corners $corner
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)

# the views are written from constraints without the driving cells, which
# would otherwise count the port driver into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

write_timing_model -library_name cfe_$corner $out/cfe_$corner.lib

if {$::env(HANDOFF_FIRST) == 1} {
    write_abstract_lef -bloat_occupied_layers $out/cfe.lef
    write_verilog $out/cfe.v
}
