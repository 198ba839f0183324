# a placement with the spare cluster nearest the event processor's top data
# bit taken out, which the floorplan check must reject on its reach
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {ev_data[63]}] getBPins] 0]
set pin_box [$pin getBBox]
set nearest inf
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_tie_0$} [$inst getName] -> name]} continue
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - [$pin_box xMin], [$box yMin] - [$pin_box yMin])}]
    if {$distance < $nearest} {
        set nearest $distance
        set cluster $name
    }
}
foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy [$block findNet ${cluster}_tie]
puts "spare cluster $cluster taken out"
