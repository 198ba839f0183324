foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_trunk_nets.tcl]
source [file join $flow_dir clock_trunk_routes.tcl]
source [file join $flow_dir trunk_dump.tcl]
source $::env(GRADE_DIR)/clock_trunk.tcl

set block [ord::get_db_block]
set work $::env(TRUNK_DIR)
file mkdir $work
set router [list python3 [file join $flow_dir trunk_route.py] \
    --tech-lef $::env(TECH_LEF) --cell-lef $::env(SC_LEF) --moves $work/moves.txt]

proc dump_and_route {label} {
    global work router flow_dir
    trunk_dump [ord::get_db_block] $work/dump_$label.txt
    set status [catch {exec {*}$router $work/dump_$label.txt $work/routes_$label.txt 2> $work/route_$label.log} result]
    puts $result
    return $status
}

# trunk pins whose stacks find no room get their cell shifted along the row,
# and the rows are legalized with the trunk's other cells held
set trunk_nets [clock_trunk_nets $block]
set trunk_insts [dict create]
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        dict set trunk_insts [[$iterm getInst] getName] [$iterm getInst]
    }
}
# A cell whose stacks find no room is shifted along its row, and a landing
# that has to cross another cell's pin gets a placement blockage that moves
# that cell away. The rows are then legalized with the trunk's cells held,
# and the wiring is computed again, up to four rounds.
set blockages {}
for {set round 1} {1} {incr round} {
    set status [dump_and_route $round]
    set routes_file $work/routes_$round.txt
    set edits {}
    set stream [open $work/moves.txt r]
    while {[gets $stream line] >= 0} {
        if {![string match "#*" $line]} {
            lappend edits $line
        }
    }
    close $stream
    if {![llength $edits]} break
    if {$round == 4} {
        if {[lsearch -glob $edits "clear *"] >= 0} {
            error "clock trunk: landings still cross other cells' pins after four rounds, see $work"
        }
        break
    }

    set held {}
    dict for {name inst} $trunk_insts {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    foreach edit $edits {
        lassign $edit kind name
        set inst [$block findInst $name]
        if {$kind eq "move"} {
            set shift [lindex $edit 2]
            if {$shift eq "none"} {
                puts "clock trunk: no shift found for $name"
                continue
            }
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $shift}] $y
            puts "clock trunk: $name shifted by [expr {$shift / 1000.0}] um"
        } else {
            lassign [lrange $edit 2 end] xl yl xh yh
            set blockage [odb::dbBlockage_create $block $xl $yl $xh $yh]
            lappend blockages [list $xl $yl $xh $yh]
            puts "clock trunk: row cleared from [expr {$xl / 1000.0}] to [expr {$xh / 1000.0}] um beside $name"
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
# the blockages stay until the trunk is turned into routed wiring, so that
# repair after global routing places nothing under a landing
odb::dbStringProperty_create $block clock_trunk_blockages [join $blockages "\n"]
if {$status} {
    puts "clock trunk: the router left nets unrouted or stacks too close, see $work"
}

# the wiring as special wiring with keep-outs beside it, the cells held
set half [expr {[[trunk_layer met3] getWidth]}]
set routes [trunk_read_routes $routes_file]
set drawn 0
set keepout_count 0
dict for {name route} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock trunk: no net $name"
    }
    if {![llength [dict get $route edges]]} {
        puts "clock trunk: $name has no wiring and is left to the router"
        continue
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [trunk_shapes $route $half] wires vias
    foreach wire $wires {
        lassign $wire layer xl yl xh yh
        odb::dbSBox_create $swire [trunk_layer $layer] $xl $yl $xh $yh NONE
    }
    foreach via $vias {
        lassign $via via_name x y
        odb::dbSBox_create $swire [trunk_via $via_name] $x $y NONE
    }
    foreach keepout [trunk_keepouts $route $half] {
        lassign $keepout layer xl yl xh yh
        odb::dbObstruction_create $block [trunk_layer $layer] $xl $yl $xh $yh
        incr keepout_count
    }
    foreach iterm [$net getITerms] {
        [$iterm getInst] setPlacementStatus FIRM
    }
    odb::dbStringProperty_create $net clock_trunk_route [trunk_route_text $name $route]
    incr drawn
}
puts "clock trunk: [llength $trunk_nets] trunk nets, $drawn drawn, $keepout_count keep-outs"
write_db $::env(DB_OUT)
