set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_IN)

# a window around one trunk cell, with the signal and clock wiring but not the supplies
set inst [[ord::get_db_block] findInst $::env(IMAGE_INST)]
if {$inst eq "NULL"} {
    error "trunk picture: no instance $::env(IMAGE_INST)"
}
set box [$inst getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {$::env(IMAGE_REACH) * $units}]
set area [list [expr {([$box xMin] - $reach) / double($units)}] [expr {([$box yMin] - $reach) / double($units)}] \
              [expr {([$box xMax] + $reach) / double($units)}] [expr {([$box yMax] + $reach) / double($units)}]]
save_image -area $area -resolution 0.01 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] -display_option {Misc/Instances/Names false} $::env(IMAGE_OUT)
