# parasitics of a routed DEF with the kit's extraction rules and contact
# resistances, as sign-off extracts them
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)
foreach {cut ohms} $::env(VIA_OHMS) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
