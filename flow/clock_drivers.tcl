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

# A leaf net over its aim whose driver is the family's largest cell is
# split first: a copy of its driver beside it, on the same input, takes the
# half of the registers on one side of the leaf's longer span. The nets
# above then carry the copies' inputs when the drivers are sized.
set split 0
foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
    if {$aim != $sink_slew_aim || [clock_net_slew $net] <= $aim} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]] || [larger_size [[$inst getMaster] getName]] ne ""} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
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
    if {[llength $sinks] < 8} continue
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
    incr split
}
if {$split} {
    estimate_parasitics -placement
}

set resized 0
for {set round 1} {$round <= 3} {incr round} {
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
set left {}
foreach {net aim} [clock_nets_with_aims $block $slew_aim $sink_slew_aim] {
    if {[clock_net_slew $net] > $aim} {
        lappend left [$net getName]
    }
}
puts "clock drivers: $resized made larger and $split leaves split for a transition under $slew_aim ns on the trunk and $sink_slew_aim ns at the registers, [llength $left] nets still over"
