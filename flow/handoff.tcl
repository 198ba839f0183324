# one corner per session, so that each timing view gets its own corner's delays
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

define_corners $corner
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)

# The view is written from the resolved constraints without the driving cells, which
# would otherwise count the port driver into every arc of the model.
set channel [open $::env(SDC_IN) r]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] set_driving_cell*]
close $channel
set view_sdc $out/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $view_sdc
file delete $view_sdc

write_timing_model -library_name cfe_$corner $out/cfe_$corner.lib
