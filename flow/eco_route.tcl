set flow_dir [file dirname [file normalize [info script]]]
set work $::env(ECO_WORK_DIR)
file mkdir $work
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_ROUTE_HOOK_TCL)
set started [clock milliseconds]
set times {}

proc lap {step} {
    global started times
    set now [clock milliseconds]
    lappend times [list $step [expr {($now - $started) / 1000.0}]]
    set started $now
}

proc eco_def {args} {
    global flow_dir
    if {[catch {exec python3 [file join $flow_dir eco_def.py] {*}$args 2>@1} result]} {
        error "eco route: $result"
    }
    puts $result
}

proc read_lines {path} {
    set stream [open $path r]
    set lines {}
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $stream
    return $lines
}

# violations of a check_drc report as {type layer sources}
proc drc_violations {path} {
    set stream [open $path r]
    set violations {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> words]} {
            foreach word [split $words " "] {
                if {[string match net:* $word]} {
                    lappend sources [string range $word 4 end]
                }
            }
        } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
            lappend violations [list $type $layer $sources]
        }
    }
    close $stream
    return $violations
}

read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEF_FILES) {
    read_lef $lef
}

# every other net held as special wiring, which the router never moves
set nets [read_lines $::env(ECO_NETS)]
eco_def hold --def-in $::env(ECO_DEF_IN) --nets $::env(ECO_NETS) --lef $::env(ECO_TECH_LEF) \
    --def-out $work/held.def --trunk-out $work/trunk_nets.txt
read_def $work/held.def
set block [ord::get_db_block]
set listed $nets
set nets {}
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL" && [string first "\\" $name] < 0} {
        set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$net eq "NULL"} {
        error "eco route: listed net $name is not in the routing session"
    }
    lappend nets [$net getName]
}
lap "hold"

# trunk keep-outs
# The trunk stage's bands, from one to two minimum spacings beside every met3
# and met4 shape of a trunk net. Held wiring alone would let a new wire come
# to the kit's spacing of the trunk rather than to twice it.
set trunk_nets [read_lines $work/trunk_nets.txt]
set bands {}
foreach name $trunk_nets {
    set net [$block findNet $name]
    foreach layer_name {met3 met4} {
        set grow [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
        set shapes ""
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} continue
                set rect [odb::newSetFromRect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                set shapes [expr {$shapes eq "" ? $rect : [odb::orSet $shapes $rect]}]
            }
        }
        if {$shapes eq ""} continue
        set ring [odb::subtractSet [odb::bloatSet $shapes [expr {2 * $grow}]] [odb::bloatSet $shapes $grow]]
        foreach rect [odb::getRectangles $ring] {
            lappend bands [list $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}

proc add_keepouts {bands} {
    set keepouts {}
    foreach band $bands {
        lassign $band layer_name xl yl xh yh
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $layer $xl $yl $xh $yh]
    }
    return $keepouts
}
set keepouts [add_keepouts $bands]
puts "eco route: [llength $keepouts] keep-outs beside [llength $trunk_nets] trunk nets"

# route, the change's long nets on the upper layers
set_routing_layers -signal met1-met4
set held_layers 0
if {[info exists ::env(ECO_NET_LAYERS)] && $::env(ECO_NET_LAYERS) ne ""} {
    foreach line [read_lines $::env(ECO_NET_LAYERS)] {
        lassign $line name layers
        if {[$block findNet $name] eq "NULL"} {
            error "eco route: layer range for $name, which is not in the layout"
        }
        eco_route_layers [list $name] $layers
        incr held_layers
    }
}
puts "eco route: $held_layers nets held to their layer range"
global_route
detailed_route -output_drc $work/route_drc.rpt {*}$::eco_detailed_route_args
lap "route"

# antennas, mended by layer changes
# A net that breaks the rule is routed again on each layer range in turn, so
# that its long runs move to a layer that joins the driver in the same etch
# or off the layer whose side area was too large.
proc antenna_failures {nets} {
    set failing {}
    foreach name $nets {
        if {[check_antennas -net $name] > 0} {
            lappend failing $name
        }
    }
    return $failing
}
set layer_changes [dict create]
set failing [antenna_failures $nets]
foreach layers $::env(ECO_ANTENNA_LAYERS) {
    if {![llength $failing]} break
    puts "eco route: antenna violations on [llength $failing] nets, routed again on $layers"
    global_route -start_incremental
    foreach name $failing {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        dict set layer_changes $name $layers
    }
    eco_route_layers $failing $layers
    global_route -end_incremental
    detailed_route -output_drc $work/route_drc.rpt {*}$::eco_detailed_route_args
    set failing [antenna_failures $nets]
}
lap "antennas"

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
write_def $work/routed.def

# wiring into the input, fill cleared, output against input
set splice_status [catch {
    eco_def splice --def-in $::env(ECO_DEF_IN) --routed $work/routed.def --nets $::env(ECO_NETS) \
        --lef $::env(ECO_TECH_LEF) --fill-config $::env(ECO_FILL_CONFIG) \
        --trunk-clearance $::env(ECO_TRUNK_CLEARANCE) --def-out $::env(ECO_DEF_OUT) --report $work/splice.txt
} splice_message]
if {$splice_status && ![file exists $::env(ECO_DEF_OUT)]} {
    error $splice_message
}
set compare_status [catch {
    eco_def compare --def-in $::env(ECO_DEF_IN) --def-out $::env(ECO_DEF_OUT) --nets $::env(ECO_NETS) \
        --report $work/compare.txt
} compare_message]
lap "splice and compare"

# checks on the output as written, every net regular and the fill in
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(ECO_DEF_OUT)
set block [ord::get_db_block]
set opens [eco_open_count]
set keepouts [add_keepouts $bands]
drt::check_drc -output_file $work/drc_keepouts.rpt
set routed_violations {}
set band_violations 0
foreach violation [drc_violations $work/drc_keepouts.rpt] {
    lassign $violation type layer sources
    set routed 0
    foreach source $sources {
        if {$source in $nets} {
            set routed 1
        }
    }
    if {$routed} {
        lappend routed_violations [list $type $layer [join $sources ", "]]
    } else {
        incr band_violations
    }
}
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
drt::check_drc -output_file $work/drc.rpt
set layout_violations [llength [drc_violations $work/drc.rpt]]
set failing [antenna_failures $nets]
foreach name $failing {
    check_antennas -verbose -net $name -report_file $work/antenna_$name.txt
}

# wiring faults that the released layout already has, on nets the change leaves alone
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(ECO_BASE_DEF)
set base_opens [eco_open_count]
lap "checks"

# report
set faults {}
set report [open $::env(ECO_REPORT) w]
puts $report "Engineering change routing"
puts $report ""
puts $report "Input [file normalize $::env(ECO_DEF_IN)], output [file normalize $::env(ECO_DEF_OUT)],"
puts $report "[llength $nets] nets listed in [file normalize $::env(ECO_NETS)], $::env(ECO_THREADS) threads."
puts $report ""
if {[file exists $work/splice.txt]} {
    set stream [open $work/splice.txt r]
    puts $report [read $stream]
    close $stream
} else {
    lappend faults "no splice report: $splice_message"
}
if {$splice_status} {
    lappend faults $splice_message
}

puts $report "Design rules"
puts $report ""
puts $report "Router's check of the output: [llength $routed_violations] violations on the routed nets with the trunk keep-outs in place,"
puts $report "$layout_violations on the whole layout without them. Opens and dead ends by metal: $opens, against $base_opens in"
puts $report "the released layout; each is listed in the log, and make fails on any that names a routed net."
puts $report "$band_violations violations between held wiring and the keep-outs are not counted, because the keep-outs bind new wiring only."
foreach violation [lrange $routed_violations 0 49] {
    puts $report "  [join $violation {  }]"
}
if {[llength $routed_violations]} {
    lappend faults "[llength $routed_violations] design rule violations on the routed nets"
}
if {$layout_violations} {
    lappend faults "$layout_violations design rule violations on the layout without keep-outs"
}
if {$opens > $base_opens} {
    lappend faults "$opens opens or dead ends in the wiring by metal against $base_opens in the released layout, listed in the log (an unreachable pin, or a net whose pins changed but is not listed)"
}
puts $report ""

puts $report "Antennas"
puts $report ""
puts $report [format "%-40s %-14s %s" net layers result]
foreach name $nets {
    set layers [expr {[dict exists $layer_changes $name] ? [dict get $layer_changes $name] : "met1-met4"}]
    set result [expr {$name in $failing ? "VIOLATED" : "pass"}]
    puts $report [format "%-40s %-14s %s" $name $layers $result]
}
if {[llength $failing]} {
    puts $report "Details of each violation are in $work/antenna_NET.txt. A spare diode must be connected to these nets and the stage run again."
    lappend faults "antenna violations left on [llength $failing] nets: [join $failing { }]"
}
puts $report ""

if {[file exists $work/compare.txt]} {
    set stream [open $work/compare.txt r]
    puts $report [read $stream]
    close $stream
} else {
    lappend faults "no comparison: $compare_message"
}
if {$compare_status} {
    lappend faults $compare_message
}

puts $report "Run time"
puts $report ""
foreach entry $times {
    puts $report [format "%-20s %7.1f s" {*}$entry]
}
puts $report ""
if {[llength $faults]} {
    foreach fault $faults {
        puts $report "FAIL $fault"
    }
} else {
    puts $report "Result: pass"
}
close $report

if {[llength $faults]} {
    error "eco route: [join $faults {; }] (see $::env(ECO_REPORT))"
}
puts "eco route: [llength $nets] nets routed, report $::env(ECO_REPORT)"
