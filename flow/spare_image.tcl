set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# The picture tool highlights nothing without a window, so each cluster is
# marked by an obstruction on met5 over its cells, made in memory only.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $clusters $cluster] x_min y_min x_max y_max
    dict set clusters $cluster [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
        [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
}
if {![dict size $clusters]} {
    error "spare picture: no spare cells in $::env(DEF_IN)"
}
set met5 [[[ord::get_db] getTech] findLayer met5]
set margin [expr {[info exists ::env(IMAGE_MARGIN)] ? round($::env(IMAGE_MARGIN) * [$block getDbUnitsPerMicron]) : 0}]
dict for {cluster box} $clusters {
    lassign $box x_min y_min x_max y_max
    odb::dbObstruction_create $block $met5 [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}
puts "spare picture: [dict size $clusters] clusters"

# clusters over the placed cells, without wiring or the lower layers
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Layers/met1 false} -display_option {Layers/met2 false} \
    -display_option {Layers/met3 false} -display_option {Layers/met4 false} -display_option {Layers/li1 false} $::env(IMAGE_OUT)
