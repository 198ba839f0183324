proc fail {message} {
    puts "check_grade: $message"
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

if {![info exists ::env(CHECK_NETLIST)]} {
    fail "CHECK_NETLIST names no synthesized netlist"
}
set netlist $::env(CHECK_NETLIST)
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
} else {
    set grade_dir build/grade
    set ::env(GRADE_DIR) $grade_dir
}
if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
} else {
    set modes {func constraints/cfe_func.sdc shift constraints/cfe_shift.sdc}
}
set macro sky130_sram_2kbyte_1rw1r_32x512_8

# the grade's factors by corner role: 5% variation on cells and nets, 10% on the
# typical-only SRAM, 8% setup aging at the slow corner, 4% on the capture clock at the fast
set expected {
    slow    {data_late 1.134 clock_late 1.134 cell_early 0.95 net_late 1.05 net_early 0.95 macro_late 1.188 macro_early 0.90}
    typical {data_late 1.05  clock_late 1.05  cell_early 0.95 net_late 1.05 net_early 0.95 macro_late 1.10  macro_early 0.90}
    fast    {data_late 1.05  clock_late 1.092 cell_early 0.95 net_late 1.05 net_early 0.95 macro_late 1.10  macro_early 0.90}
}
set data_transition 0.75
set clock_transition 0.40

# measured factors come from delays in six digits
set tolerance 1e-4

# corners and roles from the locked limits
set corners {}
set pattern {\[\[corner\]\]\s*name\s*=\s*"([^"]+)"\s*role\s*=\s*"([^"]+)"}
foreach {match name role} [regexp -all -inline $pattern [read_text signoff/cfe.limits.toml]] {
    dict set corners $name $role
}
if {![dict size $corners]} {
    fail "signoff/cfe.limits.toml names no corners"
}

# design with every corner's library
dict for {corner role} $corners {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
read_liberty [file join $grade_dir ${macro}_TT_1p8V_25C.lib]
read_verilog $netlist
link_design cfe
set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
set macro_count [llength $macros]

# {kind side path edge} -> factor, from the derates that write_sdc gives back, for the
# design and for the SRAM's library cell; derates on other objects as {target side factor}
proc loaded_derates {sdc_text} {
    set global {}
    set macro_table {}
    set others {}
    foreach line [split $sdc_text \n] {
        if {![string match "set_timing_derate *" $line]} {
            continue
        }
        set kinds {}
        set sides {}
        set paths {}
        set edges {}
        set value ""
        set target ""
        foreach word [regexp -inline -all {\[[^\]]*\]|\S+} [string range $line 18 end]] {
            switch -glob -- $word {
                -cell_delay { lappend kinds cell }
                -net_delay { lappend kinds net }
                -cell_check { lappend kinds check }
                -early { lappend sides early }
                -late { lappend sides late }
                -clock { lappend paths clock }
                -data { lappend paths data }
                -rise { lappend edges rise }
                -fall { lappend edges fall }
                {\[*} { set target $word }
                default { set value $word }
            }
        }
        if {![llength $kinds]} { set kinds {cell net check} }
        if {![llength $paths]} { set paths {clock data} }
        if {![llength $edges]} { set edges {rise fall} }
        foreach kind $kinds {
            foreach side $sides {
                foreach path $paths {
                    foreach edge $edges {
                        if {$target eq ""} {
                            dict set global "$kind $side $path $edge" $value
                        } elseif {[string match "*get_lib_cells*/$::macro\}*" $target]} {
                            dict set macro_table "$kind $side $path $edge" $value
                        } elseif {$kind ne "check"} {
                            lappend others [list $target $side $value]
                        }
                    }
                }
            }
        }
    }
    return [list $global $macro_table $others]
}

# the weakest factor over the given paths and both edges; a late factor is weaker when
# lower, an early one when higher, and a factor that was never set is 1
proc weakest {tables kind side paths} {
    set found {}
    foreach path $paths {
        foreach edge {rise fall} {
            set value 1.0
            foreach table $tables {
                if {[dict exists $table "$kind $side $path $edge"]} {
                    set value [dict get $table "$kind $side $path $edge"]
                    break
                }
            }
            lappend found $value
        }
    }
    if {$side eq "late"} {
        return [tcl::mathfunc::min {*}$found]
    }
    return [tcl::mathfunc::max {*}$found]
}

proc report_text {args} {
    close [file tempfile path check_grade.txt]
    {*}$args > $path
    set text [read_text $path]
    file delete $path
    return $text
}

# write_sdc leaves out derates on instances, so the SRAM's factor is measured: the delay of
# its clock-to-output arc on a path from it, over the same arc's delay from its table
proc macro_factor {instance scene side} {
    set name [get_full_name $instance]
    set min_max [expr {$side eq "late" ? "max" : "min"}]
    set pins {}
    set text [report_text report_checks -from $instance -scenes $scene -path_delay $min_max -format full -digits 6]
    foreach line [split $text \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] >= 4 && [string first "$name/" [lindex $words 3]] == 0} {
            lappend pins $words
        }
    }
    if {[llength $pins] < 2} {
        return ""
    }
    lassign [lindex $pins 0] - - from_edge from_pin
    lassign [lindex $pins 1] delay - to_edge to_pin
    set text [report_text report_dcalc -from [get_pins $from_pin] -to [get_pins $to_pin] -scene $scene -$min_max -digits 6]
    set arc "[lindex [split $from_pin /] end] $from_edge -> [lindex [split $to_pin /] end] $to_edge"
    set at [string first $arc $text]
    if {$at < 0 || ![regexp -start $at {Delay = (\S+)} $text -> table_delay] || $table_delay <= 0} {
        return ""
    }
    return [expr {$delay / $table_delay}]
}

# Each mode and corner is loaded in an OpenSTA mode of its own, as sign-off loads them one
# at a time. This OpenSTA cannot return to a mode once the next is made, and times a mode
# only through a scene, so all modes are read first and their scenes made after.
set loads {}
foreach {mode sdc} $modes {
    dict for {corner role} $corners {
        set name ${mode}_$corner
        set_mode $name
        set ::SIGNOFF_MODE $mode
        set ::SIGNOFF_CORNER $corner
        set ::SIGNOFF_ROLE $role
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SIGNOFF_CORNER) $corner
        set ::env(SIGNOFF_ROLE) $role
        if {[catch {read_sdc $sdc} message]} {
            dict set loads $name [list $mode $corner $role error "$sdc does not load: $message"]
            continue
        }
        close [file tempfile written check_grade.sdc]
        write_sdc -digits 6 -no_timestamp $written
        set clock_names [lmap clock [all_clocks] {get_name $clock}]
        dict set loads $name [list $mode $corner $role $clock_names [read_text $written]]
        file delete $written
    }
}
dict for {name load} $loads {
    lassign $load mode corner role clock_names
    if {$clock_names ne "error"} {
        define_scene $name -mode $name -liberty [list sky130_fd_sc_hd__$corner ${macro}_TT_1p8V_25C_lib]
    }
}

set misses 0
dict for {name load} $loads {
    lassign $load mode corner role clock_names text
    set label [format "%-6s %-13s %-8s" $mode $corner $role]
    if {$clock_names eq "error"} {
        puts "$label  MISS: $text"
        incr misses
        continue
    }

    # derates
    lassign [loaded_derates $text] global macro_table others
    set want [dict get $expected $role]
    set loaded [dict create \
        data_late [weakest [list $global] cell late data] \
        clock_late [weakest [list $global] cell late clock] \
        cell_early [weakest [list $global] cell early {clock data}] \
        net_late [weakest [list $global] net late {clock data}] \
        net_early [weakest [list $global] net early {clock data}] \
        macro_late [weakest [list $macro_table $global] cell late data] \
        macro_early [weakest [list $macro_table $global] cell early data]]
    set faults {}
    foreach instance $macros {
        foreach side {late early} {
            set factor [macro_factor $instance $name $side]
            if {$factor eq ""} {
                lappend faults "no $side path from [get_full_name $instance]"
            } elseif {$side eq "late"} {
                dict set loaded macro_late [expr {min([dict get $loaded macro_late], $factor)}]
            } else {
                dict set loaded macro_early [expr {max([dict get $loaded macro_early], $factor)}]
            }
        }
    }
    if {!$macro_count} {
        lappend faults "no $macro in the netlist"
    }
    dict for {factor value} $want {
        set have [dict get $loaded $factor]
        if {[string match *early $factor] ? $have > $value + $tolerance : $have < $value - $tolerance} {
            lappend faults "$factor [format %.4g $have] for [format %.4g $value]"
        }
    }
    foreach other [lsort -unique $others] {
        lassign $other target side value
        if {$side eq "late" ? $value < [dict get $want data_late] - $tolerance : $value > [dict get $want cell_early] + $tolerance} {
            lappend faults "$side [format %.4g $value] on $target"
        }
    }

    # transition limits
    if {![regexp -line {^set_max_transition (\S+) \[current_design\]} $text -> data_limit]} {
        set data_limit none
        lappend faults "no data transition limit"
    } else {
        set data_limit [format %.4g $data_limit]
        if {$data_limit > $data_transition + $tolerance} {
            lappend faults "data transition $data_limit for $data_transition"
        }
    }
    set clock_limits {}
    foreach clock $clock_names {
        if {![regexp -line "^set_max_transition -clock_path (\\S+) \\\[get_clocks \\{$clock\\}\\\]" $text -> limit]} {
            lappend faults "no clock transition limit on $clock"
            continue
        }
        lappend clock_limits [format %.4g $limit]
        if {$limit > $clock_transition + $tolerance} {
            lappend faults "clock transition [format %.4g $limit] on $clock for $clock_transition"
        }
    }

    set figures [format "cell %s/%s/%s  net %s/%s  sram %s/%s on %d  slew %s/%s" \
        [format %.4g [dict get $loaded data_late]] [format %.4g [dict get $loaded clock_late]] \
        [format %.4g [dict get $loaded cell_early]] [format %.4g [dict get $loaded net_late]] \
        [format %.4g [dict get $loaded net_early]] [format %.4g [dict get $loaded macro_late]] \
        [format %.4g [dict get $loaded macro_early]] $macro_count $data_limit [join $clock_limits ,]]
    if {[llength $faults]} {
        puts "$label  $figures  MISS: [join $faults {; }]"
        incr misses
    } else {
        puts "$label  $figures  ok"
    }
}

if {$misses} {
    puts "check_grade: FAIL, $misses mode and corner loads miss the grade"
    exit 1
}
puts "check_grade: PASS"
exit 0
