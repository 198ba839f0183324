set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set met5 [[[ord::get_db] getTech] findLayer met5]

# The picture tool highlights nothing without a window, so the used spare cells
# and the wires of the change's new nets are drawn as met5 obstructions, made
# in memory only.
set grow [expr {round($::env(IMAGE_MARGIN) * [$block getDbUnitsPerMicron])}]
set cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $met5 [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    incr cells
}

set width [expr {round($::env(IMAGE_WIRE) * [$block getDbUnitsPerMicron])}]
set ::wire_shapes {}
source $::env(SHAPES_TCL)
foreach shape $::wire_shapes {
    lassign $shape x_min y_min x_max y_max
    odb::dbObstruction_create $block $met5 [expr {$x_min - $width}] [expr {$y_min - $width}] \
        [expr {$x_max + $width}] [expr {$y_max + $width}]
}
set wires [llength $::wire_shapes]
if {!$cells || !$wires} {
    error "change picture: $cells used spare cells and $wires wire shapes in $::env(DEF_IN)"
}
puts "change picture: $cells used spare cells, $wires wire shapes of new nets"

# the change over the macros and the placement, without the released wiring
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Layers/met1 false} -display_option {Layers/met2 false} \
    -display_option {Layers/met3 false} -display_option {Layers/met4 false} -display_option {Layers/li1 false} $::env(IMAGE_OUT)
