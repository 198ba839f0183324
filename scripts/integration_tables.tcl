proc fail {message} {
    puts stderr "integration_tables: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# a reStructuredText table from a header and rows
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc micron {value} {
    set text [format %.2f $value]
    regsub {(\d)(\d{3})\.} $text {\1,\2.} text
    return $text
}

if {[llength $argv] != 2} {
    fail "usage: tclsh scripts/integration_tables.tcl HANDOFF_DIR OUTPUT"
}
lassign $argv handoff output

# signal pins of the abstract: edge, layer and position
set lef [read_text [file join $handoff cfe.lef]]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
    fail "the abstract gives no size"
}
set groups {}
set pin ""
set supply 0
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply 0
        set layer ""
        set placed 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set supply 1
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && !$supply && !$placed && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set gaps [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        if {![regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
            set bus $pin
            set bit ""
        }
        dict lappend groups [list $edge $layer $bus] [list $bit $along]
        set placed 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
if {![dict size $groups]} {
    fail "the abstract has no signal pins"
}

set rows {}
foreach key [lsort -command {apply {{a b} {
    set order {north 0 west 1 south 2 east 3}
    set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$by_edge} { return $by_edge }
    string compare [lrange $a 1 2] [lrange $b 1 2]
}}} [dict keys $groups]] {
    lassign $key edge layer bus
    set bits [dict get $groups $key]
    set positions [lmap item $bits { lindex $item 1 }]
    set numbers [lmap item $bits { lindex $item 0 }]
    set name $bus
    if {[lindex $numbers 0] ne ""} {
        set numbers [lsort -integer $numbers]
        # bits as ranges
        set ranges {}
        set first [lindex $numbers 0]
        set last $first
        foreach number [lrange $numbers 1 end] {
            if {$number == $last + 1} {
                set last $number
                continue
            }
            lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
            set first $number
            set last $number
        }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set name "$bus\[[join [lreverse $ranges] ,]\]"
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set low [micron [tcl::mathfunc::min {*}$positions]]
    set high [micron [tcl::mathfunc::max {*}$positions]]
    lappend rows [list $edge $layer "``$name``" [llength $bits] [expr {$low eq $high ? "$axis $low" : "$axis $low to $high"}]]
}
set pin_table [table {edge layer pins count {centres along the edge (um)}} $rows]

# scan chains
set rows {}
foreach line [split [read_text [file join $handoff scan_chains.txt]] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
        lappend rows [list $chain "``$clock``" "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" $length]
    }
}
if {![llength $rows]} {
    fail "scan_chains.txt lists no chains"
}
set chain_table [table {chain clock input output flops} $rows]

# port references and slack of the hand-off sessions
set reference_rows {}
set slack_rows {}
set source ""
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set header [read_text [file join $handoff cfe_func_$corner.sdc]]
    set found 0
    foreach {match clock pin late early layout} [regexp -all -inline -line \
            {^# (\S+) port delays count from (\S+): ([0-9.]+) ns late, ([0-9.]+) ns early, on (.*)$} $header] {
        regexp {^(\S+) of (.*)$} $layout -> spef source
        lappend reference_rows [list $corner $spef "``$clock``" "``$pin``" $late $early]
        incr found
    }
    if {$found != 2} {
        fail "cfe_func_$corner.sdc names $found reference registers, not two"
    }
    set row [list $corner $spef]
    foreach mode {func shift} {
        set figures {}
        foreach line [split [read_text [file join $handoff cfe_${mode}_$corner.timing]] \n] {
            if {[llength $line] == 3 && [lindex $line 1] eq "design"} {
                dict set figures [lindex $line 0] [lindex $line 2]
            }
        }
        foreach side {max min} {
            if {![dict exists $figures $side]} {
                fail "cfe_${mode}_$corner.timing has no $side figure"
            }
            lappend row [dict get $figures $side]
        }
    }
    lappend slack_rows $row
}
# paths of the chip-side frame in the read-back of each timing view
set frame_rows {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set found 0
    foreach line [split [read_text [file join $handoff logs check_views_$corner.log]] \n] {
        if {[regexp {^(into \S+|out of \S+)\s+(max|min) slack\s+(\S+) ns} $line -> path side slack]} {
            lappend frame_rows [list $corner $path [expr {$side eq "max" ? "setup" : "hold"}] $slack]
            incr found
        }
    }
    if {!$found} {
        fail "logs/check_views_$corner.log reports no path of the frame"
    }
}
set frame_table [table {corner path check {slack (ns)}} $frame_rows]
set reference_table [table {corner parasitics clock {reference register} {late (ns)} {early (ns)}} $reference_rows]
set slack_table [table {corner parasitics {setup, func} {hold, func} {setup, shift} {hold, shift}} $slack_rows]

set channel [open $output w]
puts $channel ".. generated by scripts/integration_tables.tcl from the hand-off of $source"
puts $channel ""
puts $channel ".. pin-table-start"
puts $channel ""
puts $channel $pin_table
puts $channel ""
puts $channel ".. chain-table-start"
puts $channel ""
puts $channel $chain_table
puts $channel ""
puts $channel ".. reference-table-start"
puts $channel ""
puts $channel $reference_table
puts $channel ""
puts $channel ".. slack-table-start"
puts $channel ""
puts $channel $slack_table
puts $channel ""
puts $channel ".. frame-table-start"
puts $channel ""
puts $channel $frame_table
close $channel
puts "wrote $output"
