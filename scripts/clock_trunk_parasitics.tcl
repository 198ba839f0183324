set started [clock seconds]
file delete $::env(REPORT_OUT)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_IN)
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow clock_trunk_nets.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band $::env(TRUNK_BAND)
set edit $::env(SPEF_EDIT)
set setup_faults {}

# SPEF escapes every special character of a name (u_accum_c0\.area_q\[0\]), the
# database only the brackets (u_accum_c0.area_q\[0\]), so names are compared with
# every escape removed. A trunk net that then clashes with another net fails.
proc plain {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::units}]]
}

# trunk nets by plain name
if {[catch {clock_trunk_nets $block} trunk_nets]} {
    puts "FAIL  trunk parasitics: the trunk set could not be traced: $trunk_nets"
    exit 1
}
if {![llength $trunk_nets]} {
    puts "FAIL  trunk parasitics: no trunk nets found"
    exit 1
}
set trunk_keys [dict create]
foreach net $trunk_nets {
    dict set trunk_keys [plain [$net getName]] $net
}
foreach net [$block getNets] {
    set key [plain [$net getName]]
    if {[dict exists $trunk_keys $key] && [dict get $trunk_keys $key] ne $net} {
        lappend setup_faults "trunk net $key shares its unescaped name with [$net getName]"
    }
}

# sheet resistance, area and edge capacitance of the routing layers
set lef_layers [dict create]
if {[catch {open $::env(TECH_LEF) r} channel]} {
    puts "FAIL  trunk parasitics: technology LEF $::env(TECH_LEF) can't be read"
    exit 1
}
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([-+.0-9eE]+)\s*;} $line -> value]} {
        dict set lef_layers $layer rpersq $value
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([-+.0-9eE]+)\s*;} $line -> value]} {
        dict set lef_layers $layer cpersq $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+([-+.0-9eE]+)\s*;} $line -> value]} {
        dict set lef_layers $layer edge $value
    }
}
close $channel

# LEF capacitance is in pF, the report's in fF
proc layer_value {layer field} {
    if {![dict exists $::lef_layers $layer $field]} {
        error "the technology LEF gives no $field for $layer"
    }
    return [dict get $::lef_layers $layer $field]
}
proc resistance_per_um {layer width} {
    return [expr {[layer_value $layer rpersq] / $width}]
}
proc capacitance_per_um {layer width} {
    return [expr {1000.0 * ([layer_value $layer cpersq] * $width + 2 * [layer_value $layer edge])}]
}
set via_ohms [dict create {*}$::env(TRUNK_VIA_OHMS)]
set trunk_width $::env(TRUNK_WIDTH)

# routed wire of every trunk net: length per layer, and the resistance and
# capacitance that the LEF gives for each segment and via pad at its drawn size
set geometry [dict create]
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $trunk_nets {
    set key [plain [$net getName]]
    dict set geometry $key [dict create lengths {} length 0 vias 0 wire_r 0.0 via_r 0.0 c 0.0 faults {}]
    set faults {}
    if {[llength [$net getSWires]]} {
        lappend faults "special wiring left on the net, outside the routed wire that its figures are held to"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "not routed"
        dict set geometry $key faults $faults
        continue
    }
    set lengths [dict create]
    set wire_r 0.0
    set via_r 0.0
    set capacitance 0.0
    set vias 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set cuts [dict create]
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq "NULL"} continue
                set name [$box_layer getName]
                if {[$box_layer getType] eq "CUT"} {
                    dict incr cuts $name
                    continue
                }
                set dx [expr {double([$box getDX]) / $units}]
                set dy [expr {double([$box getDY]) / $units}]
                if {[catch {
                    set capacitance [expr {$capacitance + 1000.0 * ([layer_value $name cpersq] * $dx * $dy
                        + 2 * [layer_value $name edge] * ($dx + $dy))}]
                } message]} {
                    lappend faults $message
                }
            }
            dict for {cut_name count} $cuts {
                if {![dict exists $via_ohms $cut_name]} {
                    lappend faults "no resistance given for cut layer $cut_name"
                    continue
                }
                set via_r [expr {$via_r + [dict get $via_ohms $cut_name] / $count}]
            }
            incr vias
            continue
        }
        if {[$walker isPatch]} continue
        set name [[$shape getTechLayer] getName]
        set run [$shape getLength]
        set width [expr {double(min([$shape getDX], [$shape getDY])) / $units}]
        dict incr lengths $name $run
        if {[catch {
            set wire_r [expr {$wire_r + [resistance_per_um $name $width] * $run / $units}]
            set capacitance [expr {$capacitance + [capacitance_per_um $name $width] * $run / $units}]
        } message]} {
            lappend faults $message
        }
    }
    set total 0
    dict for {name run} $lengths {
        incr total $run
    }
    if {$total == 0} {
        lappend faults "no routed segments"
    }
    dict set geometry $key [dict create lengths $lengths length $total vias $vias wire_r $wire_r via_r $via_r \
        c $capacitance faults [lsort -unique $faults]]
}

# Totals per trunk net from one SPEF: the *D_NET capacitance, checked against
# the sum of its *CAP entries, and the sum of its *RES entries. Lines of other
# nets are skipped, but every line of a trunk net and of the header must parse.
proc read_totals {path} {
    set faults {}
    set net_faults [dict create]
    set totals [dict create]
    if {![file readable $path]} {
        return [list [list "$path is missing"] $net_faults $totals]
    }
    if {$::edit ne ""} {
        set channel [open "|[list sed -f $::edit $path]" r]
    } else {
        set channel [open $path r]
    }
    fconfigure $channel -buffersize 1048576
    set ids [dict create]
    set mapped [dict create]
    set scale [dict create]
    set section header
    set key ""
    set skip 0
    set number 0
    set unparsed {}
    while {[gets $channel line] >= 0} {
        incr number
        if {$skip} {
            if {[string match {\*END*} $line]} {
                set skip 0
            }
            continue
        }
        set line [string trim $line]
        if {$line eq "" || [string match {//*} $line]} continue

        # inside the block of a trunk net
        if {$key ne ""} {
            if {[regexp {^\*(CONN|CAP|RES)$} $line -> part]} continue
            if {$line eq "*END"} {
                set cap [dict get $net cap]
                if {abs($cap - [dict get $net cap_sum]) > 1e-3 * $cap + 1e-6} {
                    dict lappend net_faults $key "*D_NET total $cap differs from the sum of its *CAP entries [dict get $net cap_sum]"
                }
                dict set totals $key $net
                set key ""
                continue
            }
            set value ""
            switch -- $part {
                CONN {
                    if {[regexp {^\*[PI] \S+ [IOB]( |$)} $line]} continue
                }
                CAP {
                    regexp {^\d+ \S+ (?:\S+ )?(\S+)$} $line -> value
                }
                RES {
                    regexp {^\d+ \S+ \S+ (\S+)$} $line -> value
                }
            }
            if {![string is double -strict $value]} {
                lappend unparsed [list $number $line]
            } elseif {$part eq "CAP"} {
                dict set net cap_sum [expr {[dict get $net cap_sum] + $value}]
            } else {
                dict set net res [expr {[dict get $net res] + $value}]
            }
            continue
        }

        # header, name map, ports and the start of each net
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> reference cap]} {
            set section nets
            set found ""
            if {[regexp {^\*\d+$} $reference]} {
                if {[dict exists $ids $reference]} {
                    set found [dict get $ids $reference]
                }
            } elseif {[dict exists $::trunk_keys [plain $reference]]} {
                set found [plain $reference]
            }
            if {$found eq ""} {
                set skip 1
            } elseif {[dict exists $totals $found]} {
                dict lappend net_faults $found "more than one *D_NET"
                set skip 1
            } elseif {![string is double -strict $cap]} {
                lappend unparsed [list $number $line]
                set skip 1
            } else {
                set key $found
                set part ""
                set net [dict create cap $cap cap_sum 0.0 res 0.0]
            }
        } elseif {[regexp {^\*R_NET (\S+)} $line -> reference]} {
            set section nets
            if {[dict exists $ids $reference]} {
                dict lappend net_faults [dict get $ids $reference] "reduced *R_NET without a resistor list"
            }
            set skip 1
        } elseif {$section eq "nets"} {
            lappend unparsed [list $number $line]
        } elseif {[regexp {^\*([CR])_UNIT (\S+) (\S+)$} $line -> kind value unit]} {
            set factors [expr {$kind eq "C" ? {FF 1 PF 1e3 NF 1e6 UF 1e9} : {OHM 1 KOHM 1e3 MOHM 1e6}}]
            set unit [string toupper $unit]
            if {![string is double -strict $value] || ![dict exists $factors $unit]} {
                lappend unparsed [list $number $line]
            } else {
                dict set scale $kind [expr {$value * [dict get $factors $unit]}]
            }
        } elseif {$line eq "*NAME_MAP"} {
            set section map
        } elseif {$line eq "*PORTS"} {
            set section ports
        } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> reference name]} {
            if {[string first "\\" $name] >= 0} {
                set name [plain $name]
            }
            if {[dict exists $::trunk_keys $name]} {
                if {[dict exists $mapped $name]} {
                    dict lappend net_faults $name "more than one name map entry"
                }
                dict set mapped $name $reference
                dict set ids $reference $name
            }
        } elseif {!($section eq "ports" && [regexp {^\S+ [IOB]( |$)} $line]) && ![regexp {^\*[A-Z_]+( |$)} $line]} {
            lappend unparsed [list $number $line]
        }
    }
    if {$key ne ""} {
        lappend faults "ends inside the *D_NET of $key"
    }
    if {[catch {close $channel} message]} {
        lappend faults "reading failed: $message"
    }
    foreach entry [lrange $unparsed 0 2] {
        lappend faults "line [lindex $entry 0] unparsed: [lindex $entry 1]"
    }
    if {[llength $unparsed] > 3} {
        lappend faults "[expr {[llength $unparsed] - 3}] more lines unparsed"
    }
    foreach kind {C R} {
        if {![dict exists $scale $kind]} {
            lappend faults "no *${kind}_UNIT line"
            dict set scale $kind 0
        }
    }

    # capacitance in fF, resistance in ohms
    dict for {name net} $totals {
        dict set totals $name cap [expr {[dict get $net cap] * [dict get $scale C]}]
        dict set totals $name res [expr {[dict get $net res] * [dict get $scale R]}]
    }
    return [list $faults $net_faults $totals]
}

# parasitics of the sign-off corners, which the clock report also reads
set sources {}
foreach entry $::env(SPEF_FILES) {
    lassign [split $entry =] label path
    lappend sources $label "sign-off, $path" $path
}

set results [dict create]
foreach {label description path} $sources {
    dict set results $label [read_totals $path]
}

# every trunk net of every source against the band
set counts [dict create]
set verdicts [dict create]
set summaries [dict create]
set failed_nets {}
set file_faults 0
foreach {label description path} $sources {
    lassign [dict get $results $label] source_faults net_faults totals
    incr file_faults [llength $source_faults]
    set passed 0
    set r_ratios {}
    set c_ratios {}
    foreach net $trunk_nets {
        set key [plain [$net getName]]
        set drawn [dict get $geometry $key]
        set faults [dict get $drawn faults]
        if {[dict exists $net_faults $key]} {
            lappend faults {*}[dict get $net_faults $key]
        }
        if {![dict exists $totals $key]} {
            lappend faults "missing"
            dict incr counts missing
        } else {
            set res [dict get $totals $key res]
            set cap [dict get $totals $key cap]
            set wire_r [dict get $drawn wire_r]
            set full_r [expr {$wire_r + [dict get $drawn via_r]}]
            set estimate_c [dict get $drawn c]
            if {$res <= 0} {
                lappend faults "no resistance"
                dict incr counts "no resistance"
            } elseif {$res < $wire_r / $band || $res > $band * $full_r} {
                lappend faults [format "R %.2f ohm outside %.2f to %.2f" $res [expr {$wire_r / $band}] [expr {$band * $full_r}]]
                dict incr counts "R out of band"
            }
            if {$cap <= 0} {
                lappend faults "no capacitance"
                dict incr counts "no capacitance"
            } elseif {$cap < $estimate_c / $band || $cap > $band * $estimate_c} {
                lappend faults [format "C %.2f fF outside %.2f to %.2f" $cap [expr {$estimate_c / $band}] [expr {$band * $estimate_c}]]
                dict incr counts "C out of band"
            }
            if {$full_r > 0 && $estimate_c > 0} {
                lappend r_ratios [expr {$res / $full_r}]
                lappend c_ratios [expr {$cap / $estimate_c}]
            }
        }
        dict set verdicts $label $key $faults
        if {[llength $faults]} {
            lappend failed_nets $key
        } else {
            incr passed
        }
    }
    set summary [format "%s: %d of %d trunk nets pass" $label $passed [llength $trunk_nets]]
    if {[llength $r_ratios]} {
        append summary [format ", R %.2f to %.2f times wire and vias, C %.2f to %.2f times the estimate" \
            [tcl::mathfunc::min {*}$r_ratios] [tcl::mathfunc::max {*}$r_ratios] \
            [tcl::mathfunc::min {*}$c_ratios] [tcl::mathfunc::max {*}$c_ratios]]
    }
    if {[llength $source_faults]} {
        append summary ", [llength $source_faults] file faults"
    }
    dict set summaries $label $summary
}

# report
set report [open $::env(REPORT_OUT) w]
puts $report "# generated by scripts/clock_trunk_parasitics.tcl from $::env(DB_IN)"
foreach {label description path} $sources {
    puts $report "# $label: $description"
}
if {$edit ne ""} {
    puts $report "# every SPEF passed through sed -f $edit before it was read"
}
puts $report "# R is the sum of a net's *RES values and C its *D_NET total. The estimates take each wire segment and"
puts $report "# via pad at its drawn size with the sheet resistance, area and edge capacitance of [file tail $::env(TECH_LEF)],"
puts $report "# and each via at $::env(TRUNK_VIA_OHMS) ohm per cut. R must lie between 1/$band of the wire estimate"
puts $report "# and $band times the wire and via estimate, C between 1/$band and $band times its estimate."
foreach name {met3 met4} {
    if {[catch {
        set r_per_um [resistance_per_um $name $trunk_width]
        set c_per_um [capacitance_per_um $name $trunk_width]
        puts $report [format "# %s at %s um: R %.4f ohm/um, band %.4f to %.4f with the vias added above; C %.4f fF/um, band %.4f to %.4f" \
            $name $trunk_width $r_per_um [expr {$r_per_um / $band}] [expr {$band * $r_per_um}] \
            $c_per_um [expr {$c_per_um / $band}] [expr {$band * $c_per_um}]]
    } message]} {
        lappend setup_faults $message
    }
}
puts $report ""
puts $report "# routed wire, lengths in um, estimates in ohm and fF"
puts $report [format "%-28s %8s %8s %8s %8s %8s %5s %8s %8s %8s" net met1 met2 met3 met4 length vias "R wire" "R vias" "C"]
foreach net $trunk_nets {
    set key [plain [$net getName]]
    set drawn [dict get $geometry $key]
    set columns {}
    foreach name {met1 met2 met3 met4} {
        lappend columns [expr {[dict exists $drawn lengths $name] ? [microns [dict get $drawn lengths $name]] : "-"}]
    }
    puts $report [format "%-28s %8s %8s %8s %8s %8s %5d %8.2f %8.2f %8.2f" $key {*}$columns [microns [dict get $drawn length]] \
        [dict get $drawn vias] [dict get $drawn wire_r] [dict get $drawn via_r] [dict get $drawn c]]
    foreach fault [dict get $drawn faults] {
        puts $report "    $fault"
    }
}
foreach {label description path} $sources {
    lassign [dict get $results $label] faults net_faults totals
    puts $report ""
    puts $report "# $label, $description"
    foreach fault $faults {
        puts $report "    $fault"
    }
    puts $report [format "%-28s %-6s %8s %8s %8s %8s" net result "R ohm" "R/um" "C fF" "C/um"]
    foreach net $trunk_nets {
        set key [plain [$net getName]]
        set length [expr {double([dict get $geometry $key length]) / $units}]
        set faults [dict get $verdicts $label $key]
        set result [expr {[llength $faults] ? "FAIL" : "ok"}]
        if {[dict exists $totals $key] && $length > 0} {
            set res [dict get $totals $key res]
            set cap [dict get $totals $key cap]
            puts $report [format "%-28s %-6s %8.2f %8.4f %8.2f %8.4f" $key $result $res [expr {$res / $length}] \
                $cap [expr {$cap / $length}]]
        } else {
            puts $report [format "%-28s %-6s %8s %8s %8s %8s" $key $result - - - -]
        }
        foreach fault $faults {
            puts $report "    $fault"
        }
    }
    puts $report "# [dict get $summaries $label]"
}

# ten longest trunk nets
set ranked [lsort -integer -decreasing -index 1 [lmap net $trunk_nets {
    set key [plain [$net getName]]
    list $key [dict get $geometry $key length]
}]]
set table [list "ten longest trunk nets: length in um, R in ohm and C in fF at the sign-off corners, which the clock report reads"]
set heading [format "%-28s %8s" net length]
foreach {label description path} $sources {
    set short [lindex [split $label _] 0]
    append heading [format " %8s %8s" "R $short" "C $short"]
}
lappend table $heading
foreach entry [lrange $ranked 0 9] {
    lassign $entry key length
    set line [format "%-28s %8s" $key [microns $length]]
    foreach {label description path} $sources {
        set totals [lindex [dict get $results $label] 2]
        if {[dict exists $totals $key]} {
            append line [format " %8.2f %8.2f" [dict get $totals $key res] [dict get $totals $key cap]]
        } else {
            append line [format " %8s %8s" - -]
        }
    }
    lappend table $line
}

# verdict
set failed_nets [lsort -unique $failed_nets]
set causes {}
dict for {cause count} $counts {
    lappend causes "$cause $count"
}
if {[llength $setup_faults] || $file_faults || [llength $failed_nets]} {
    set verdict [format "FAIL  trunk parasitics: %d of %d trunk nets fail (%s over %d parasitics sets), %d file faults, %d set-up faults" \
        [llength $failed_nets] [llength $trunk_nets] [join $causes ", "] [dict size $results] $file_faults [llength $setup_faults]]
} else {
    set verdict [format "pass  trunk parasitics: %d trunk nets with R and C within the band in %s" \
        [llength $trunk_nets] [join [dict keys $results] ", "]]
}

puts $report ""
foreach line $table {
    puts $report "# $line"
}
foreach fault $setup_faults {
    puts $report "# $fault"
}
puts $report "# $verdict"
close $report

foreach line $table {
    puts $line
}
foreach {label description path} $sources {
    puts [dict get $summaries $label]
    foreach fault [lindex [dict get $results $label] 0] {
        puts "    $fault"
    }
}
foreach fault $setup_faults {
    puts $fault
}
puts "run time [expr {[clock seconds] - $started}] s, report in $::env(REPORT_OUT)"
puts $verdict
exit [expr {[string match pass* $verdict] ? 0 : 1}]
