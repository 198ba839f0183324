# The read data of a macro port must not change before its capture registers
# have held it: the early macro clock plus the dout-to-D delay has to reach
# the late register clock, less the common path, plus hold and uncertainty.
# The capture registers stand beside the port's clock pin, so the pin and all
# of them get a leaf buffer of their own, fed from the net that feeds the leaf
# buffer of most of them. They then share the whole clock path but the last
# net, and arrive with the sibling leaves. What the estimate still leaves
# short is made up by a delay cell on the data pin. The estimates follow the
# slow corner's extraction rules at both corners, which makes the fast
# corner's data paths look slower than routed, so the margin is 0.10 ns.
set block [ord::get_db_block]
set macro_read_margin 0.10
set macro_read_delay sky130_fd_sc_hd__dlygate4sd1_1
# a clkbuf_8 left 181 ps of clock slew at tt on these leaves, over the 150 ps limit
set macro_leaf_buffer sky130_fd_sc_hd__clkbuf_16

# hold figure of each path from a port's dout pins to a capture register, as
# if dout changed at the rising clock edge, at one corner
proc macro_read_figures {macro clock_port data_port corner} {
    set address_port [string map {clk addr} $clock_port]
    set path [lindex [find_timing_paths -path_delay max -corner $corner -to [get_pins $macro/$address_port\[*\]]] 0]
    set early [expr {[$path target_clk_delay] * 1e9}]
    set data_pins [get_pins $macro/$data_port\[*\]]
    set data_names [lmap pin $data_pins {get_full_name $pin}]
    set figures [dict create]
    foreach path [find_timing_paths -path_delay min -corner $corner -through $data_pins -endpoint_path_count 1 -group_path_count 100000] {
        set points [get_property $path points]
        if {[get_full_name [get_property [lindex $points 0] pin]] ni $data_names} continue
        set dout_to_d [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set capture [expr {([$path data_required_time] - [$path target_clk_time]) * 1e9}]
        dict set figures [get_full_name [get_property $path endpoint]] [expr {$early + $dout_to_d - $capture}]
    }
    return $figures
}

# true if only buffers and inverters stand between the net and a clock port
proc ungated_clock_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set next [$input getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set moved 0
set corners [lmap corner [sta::corners] {$corner name}]
foreach inst $macros {
    set macro [$inst getName]
    foreach {clock_port data_port} {clk0 dout0 clk1 dout1} {
        # the net that feeds the leaf buffer of most capture registers, fed
        # by buffers and inverters alone from the clock port
        set clock_pins {}
        set counts [dict create]
        set x 0
        set y 0
        foreach cell [get_fanout -from [get_pins $macro/$data_port\[*\]] -endpoints_only -only_cells] {
            set register [$block findInst [get_full_name $cell]]
            set clock_pin [$register findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            lappend clock_pins $clock_pin
            dict incr counts [[$clock_pin getNet] getName]
            incr x [lindex [$register getLocation] 0]
            incr y [lindex [$register getLocation] 1]
        }
        if {![llength $clock_pins]} {
            error "$macro/$data_port has no capture register"
        }
        set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
        set feed ""
        foreach input [[[$leaf getFirstOutput] getInst] getITerms] {
            if {[$input isInputSignal]} {
                set feed [$input getNet]
            }
        }
        if {$feed eq "" || ![ungated_clock_net $leaf]} {
            error "$macro/$data_port: leaf net [$leaf getName] of its capture registers is gated"
        }

        # a new leaf buffer amid the capture registers drives them and the
        # clock pin; drivers left without loads are taken out
        set name [string map {. _} $macro]_$clock_port
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_buffer] clkbuf_read_$name]
        set net [odb::dbNet_create $block clknet_read_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {$x / [llength $clock_pins]}] [expr {$y / [llength $clock_pins]}]
        $buffer setPlacementStatus PLACED
        foreach iterm [concat [list [$inst findITerm $clock_port]] $clock_pins] {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            incr moved
            if {[llength [$old getITerms]] == 1} {
                set driver [[$old getFirstOutput] getInst]
                foreach pin [$driver getITerms] {
                    $pin disconnect
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
    }
}
estimate_parasitics -placement

puts "macro and capture clock pins moved to their own leaf buffers: $moved"

# The estimate is made after the tree's timing repair, which upsizes the
# read-data buffers for the half-cycle setup and so shortens the hold paths
# by up to 0.09 ns at ff; made before it, the padding aimed too high.
proc macro_read_padding {macros corners macro_read_margin macro_read_delay} {
    set padded 0
    # sign-off times each corner alone with its own derates, while the session
    # holds the strictest role's for both, so each corner is estimated under its
    # own role and the session's derates are put back after
    set short [dict create]
    foreach corner $corners {
        if {$corner ni {slow typical fast}} {
            error "macro read: corner $corner names no grade role"
        }
        set ::SIGNOFF_ROLE $corner
        source $::env(GRADE_TCL)
        foreach inst $macros {
            set macro [$inst getName]
            foreach {clock_port data_port} {clk0 dout0 clk1 dout1} {
                set figures [macro_read_figures $macro $clock_port $data_port $corner]
                if {![dict size $figures]} {
                    error "macro read: no hold path from $macro/$data_port at $corner"
                }
                dict for {pin figure} $figures {
                    if {$figure < $macro_read_margin} {
                        dict set short $macro/$clock_port $pin 1
                    }
                }
                set worst [lindex [lsort -real -stride 2 -index 1 $figures] 1]
                puts [format "macro read %s/%s at %s: worst %.4f ns over %d capture registers" \
                    $macro $clock_port $corner $worst [dict size $figures]]
            }
        }
    }
    unset ::SIGNOFF_ROLE
    source $::env(GRADE_TCL)

    foreach inst $macros {
        set macro [$inst getName]
        foreach clock_port {clk0 clk1} {
            set pins {}
            if {[dict exists $short $macro/$clock_port]} {
                set pins [dict keys [dict get $short $macro/$clock_port]]
            }
            foreach pin $pins {
                set cell [insert_buffer -buffer_cell $macro_read_delay -load_pins [get_pins $pin] \
                    -buffer_name macro_read_delay -net_name macro_read]
                set_dont_touch $cell
                incr padded
            }
            puts "macro read $macro/$clock_port: [llength $pins] capture registers padded"
        }
    }
    estimate_parasitics -placement
    puts "read data pins padded: $padded"
}
