set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "cfe_${mode}_$corner.sdc"}]
set reference cfe_${mode}_$corner.timing
source [file join [file dirname [info script]] timing_figures.tcl]

proc fail {message} {
    puts "FAIL  sdc $::mode $::corner: $message"
    exit 1
}

# a bare session: the hand-off's own files and the kit, nothing of the sign-off or the build
if {[info exists ::env(GRADE_DIR)] || [llength [info commands at_mean_arrival]]} {
    fail "the session sees the grade folder or the sign-off helper"
}
foreach file [list $sdc $reference cfe.v $::env(CHECK_SPEF)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set channel [open $sdc r]
set text [regsub -all -line {^#.*$} [read $channel] ""]
close $channel
foreach word {source {$} /opt/ build/ reference_pin} {
    if {[string first $word $text] >= 0} {
        fail "$sdc still holds '$word'"
    }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog cfe.v
link_design cfe
read_spef $::env(CHECK_SPEF)
read_sdc $sdc

# every figure against the session that read the project's constraints
set expected {}
set channel [open $reference r]
foreach line [split [read $channel] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set expected [lrange $line 0 end-1] [lindex $line end]
    }
}
close $channel
if {![dict size $expected]} {
    fail "$reference holds no figures"
}
set largest 0.0
set misses {}
set measured {}
foreach line [timing_figures] {
    set key [lrange $line 0 end-1]
    set value [lindex $line end]
    dict set measured $key $value
    if {![dict exists $expected $key]} {
        lappend misses "$key is new"
        continue
    }
    set want [dict get $expected $key]
    if {$want eq "none" || $value eq "none"} {
        if {$want ne $value} {
            lappend misses "$key: $value, expected $want"
        }
        continue
    }
    set difference [expr {abs($value - $want)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.0005} {
        lappend misses "$key: $value, expected $want"
    }
}
dict for {key value} $expected {
    if {![dict exists $measured $key]} {
        lappend misses "$key is missing"
    }
}
if {[llength $misses]} {
    puts [join [lrange $misses 0 19] \n]
    fail "[llength $misses] of [dict size $expected] figures differ"
}
puts [format "pass  sdc %s %s: %d figures equal (largest difference %.4f ns), setup %s ns, hold %s ns" \
    $mode $corner [dict size $expected] $largest [dict get $measured {max design}] [dict get $measured {min design}]]
