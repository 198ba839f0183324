set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# the band lies between the two macro rows, the middle gap between columns 1 and 2
set bottoms {}
set tops {}
set south_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
    if {[$inst getOrient] eq "MX"} {
        lappend south_row [list [$box xMin] [$box xMax]]
    }
}
set band_low [expr {double([tcl::mathfunc::min {*}$tops]) / $db_units}]
set band_high [expr {double([tcl::mathfunc::max {*}$bottoms]) / $db_units}]
set south_row [lsort -integer -index 0 $south_row]
set gap_left [expr {double([lindex $south_row 1 1]) / $db_units}]
set gap_right [expr {double([lindex $south_row 2 0]) / $db_units}]
set die [$block getDieArea]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $db_units}]

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $args"
    }
    return $names
}

# object finder west, image store and event processor east, both on the band
set_io_pin_constraint -pin_names [ports of_*] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports is_* ev_*] -region right:$band_low-$band_high

# bus and fabric clock south, pixel clock and test north, all at the middle gap
set_io_pin_constraint -pin_names [ports ahb_* fab_rst_n] -region bottom:$gap_left-$gap_right

# The clock pins go on met4 at the middle of their edges, so that the clock
# trunks start on the trunk layers, and as wide as the trunk rule, so that
# the router does not narrow the trunk to reach them.
place_pin -pin_name pix_clk -layer met4 -location [list $middle [expr {double([$die yMax]) / $db_units}]] \
    -pin_size {0.60 2.00} -force_to_die_boundary
place_pin -pin_name fab_clk -layer met4 -location [list $middle [expr {double([$die yMin]) / $db_units}]] \
    -pin_size {0.60 2.00} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports pix_rst_n scan_en test_mode scan_in* scan_out*] -region top:$gap_left-$gap_right
