# A clock net whose estimated transition at ss comes near the constraints'
# clock limit, or a leaf net whose register pins come near the slew that
# keeps them under 150 ps at tt, gets a larger driver of the same family. The
# estimates follow the slow corner's extraction here, and routed figures came
# out up to 12% above them, so the aims stay that far under the limits. This
# is done before the trunk is drawn, since a larger cell moves its pins.
source [file join $::env(CFE_FLOW_DIR) clock_trunk_nets.tcl]
set block [ord::get_db_block]
set slew_aim $::env(CLOCK_SLEW_AIM)
set sink_slew_aim $::env(CLOCK_SINK_SLEW_AIM)
set ::clock_families {
    sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}
    sky130_fd_sc_hd__buf_ {1 2 4 6 8 12 16}
    sky130_fd_sc_hd__clkinv_ {1 2 4 8 16}
    sky130_fd_sc_hd__inv_ {1 2 4 6 8 12 16}
    sky130_fd_sc_hd__sdlclkp_ {1 2 4}
    sky130_fd_sc_hd__dlclkp_ {1 2 4}
}

proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc larger_size {master} {
    foreach {prefix sizes} $::clock_families {
        if {[regexp "^${prefix}(\\d+)\$" $master -> size]} {
            set index [lsearch $sizes $size]
            if {$index >= 0 && $index + 1 < [llength $sizes]} {
                return "$prefix[lindex $sizes [expr {$index + 1}]]"
            }
        }
    }
    return ""
}

# trunk nets, and the leaf nets at the registers, with their aims
proc clock_nets_with_aims {block slew_aim sink_slew_aim} {
    set nets {}
    foreach net [clock_trunk_nets $block] {
        lappend nets $net $slew_aim
    }
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && ![dict exists $leaves $net]} {
            dict set leaves $net 1
            lappend nets $net $sink_slew_aim
        }
    }
    return $nets
}

# A copy of a net's driver beside it, on the same input, takes the half of
# the net's sinks on one side of the net's longer span. Returns 1 if made.
proc split_net {block net min_sinks} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [$box xMin] [$box yMin]]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $sinks] < $min_sinks} {
        return 0
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set origin [$inst getBBox]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    $copy setOrient [$inst getOrient]
    $copy setLocation [$origin xMin] [$origin yMin]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm X] connect $copy_net
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return 1
}

proc largest_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {__(clk)?buf_} $master] && [larger_size $master] eq ""}]
}

# A leaf net over its aim whose driver is the family's largest cell is
# split first. The nets above then carry the copies' inputs when the
# drivers are sized.
set split 0
foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
    if {$aim != $sink_slew_aim || [clock_net_slew $net] <= $aim} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![largest_buffer [$driver getInst]]} continue
    incr split [split_net $block $net 8]
}
if {$split} {
    estimate_parasitics -placement
}

# Leaf drivers of the buffer family take the clock family's cell of the
# smallest drive that keeps the leaf's transition. The clock buffers' inputs
# load the trunk about half as much at equal drive (clkbuf_16 0.0075 pF
# against buf_16 0.0133 pF at ss), and a trunk net that carries a dozen
# leaves, with the copies of split leaves, is loaded more by those inputs
# than by its wire. The slew of the trunk nets is read after this.
set leaf_swapped 0
set leaf_seen [dict create]
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaf_seen $net]} continue
    dict set leaf_seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_\d+$} $master]} continue
    set before [clock_net_slew $net]
    foreach size {1 2 4 8 16} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
        if {[clock_net_slew $net] <= $before + 0.005} break
    }
    incr leaf_swapped
}

# Drivers over their net's aim grow one size a round.
proc size_drivers {block slew_aim sink_slew_aim rounds} {
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[clock_net_slew $net] <= $aim} continue
            set larger [larger_size [[$inst getMaster] getName]]
            if {$larger eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $larger]
            incr changed
        }
        if {!$changed} break
        incr resized $changed
        estimate_parasitics -placement
    }
    return $resized
}
set resized [size_drivers $block $slew_aim $sink_slew_aim 3]
# A trunk net still over its aim at the family's largest driver is cut in
# two the same way, if it has four loads or more, and the drivers above are
# sized once more for the copies' inputs.
set trunk_split 0
if {$::env(CLOCK_TRUNK_SPLIT)} {
    foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
        if {$aim != $slew_aim || [clock_net_slew $net] <= $aim} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![largest_buffer [$driver getInst]]} continue
        incr trunk_split [split_net $block $net 4]
    }
}
if {$trunk_split} {
    estimate_parasitics -placement
    incr resized [size_drivers $block $slew_aim $sink_slew_aim 2]
}

set left {}
foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
    if {[clock_net_slew $net] > $aim} {
        lappend left "[$net getName] [format %.3f [clock_net_slew $net]]"
    }
}
puts "clock drivers: $leaf_swapped leaf drivers moved to the clock buffer family, $resized made larger, $split leaves and $trunk_split trunk nets split for a transition under $slew_aim ns on the trunk and $sink_slew_aim ns at the registers, [llength $left] nets still over"
foreach entry $left {
    puts "clock drivers: over its aim: $entry"
}
