# worst setup and hold slack through every port and over the whole design, one line
# each, so that two sessions on one netlist can be compared line by line
proc worst_through {args} {
    set slack ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set value [$end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return none
    }
    format %.4f [sta::time_sta_ui $slack]
}

proc port_names {direction} {
    lsort [lmap port [get_ports -filter "direction == $direction" *] { get_full_name $port }]
}

proc timing_figures {} {
    set lines {}
    foreach side {max min} {
        lappend lines [list $side design [format %.4f [worst_slack -$side]]]
        foreach port [port_names input] {
            lappend lines [list $side from $port [worst_through -path_delay $side -from [get_ports $port]]]
        }
        foreach port [port_names output] {
            lappend lines [list $side to $port [worst_through -path_delay $side -to [get_ports $port]]]
        }
    }
    return $lines
}
