set corner $::env(CHECK_CORNER)
set view cfe_$corner.lib

proc fail {message} {
    puts "FAIL  views $::corner: $message"
    exit 1
}

foreach file [list $::env(CHECK_LEF) $view $::env(CHECK_WRAPPER)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(CHECK_LEF)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $view

# signal pins of the abstract against the ports of the timing view
set master [[ord::get_db] findMaster cfe]
if {$master eq "NULL"} {
    fail "the abstract has no macro cfe"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } else {
        lappend lef_pins [$term getName]
    }
}
set cell [sta::find_liberty_cell cfe]
if {$cell eq "NULL" || $cell eq ""} {
    fail "$view has no cell cfe"
}
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [[$members next] name]
        }
        $members finish
    } else {
        lappend lib_pins [$port name]
    }
}
$ports finish
set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins || $pin in $supplies} continue; set pin }]
if {[llength $only_lef] || [llength $only_lib]} {
    fail "pins only in the abstract {$only_lef}, only in the timing view {$only_lib}"
}

# the chip-side frame with the block as a macro
read_verilog $::env(CHECK_WRAPPER)
link_design cfe_wrapper
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_propagated_clock [all_clocks]

# one path into the block and one out of it on each clock
set lines {}
foreach {label side through} {
    "into of_valid" max u_cfe/of_valid
    "into of_valid" min u_cfe/of_valid
    "out of of_ready" max u_cfe/of_ready
    "into ahb_hsel" max u_cfe/ahb_hsel
    "out of ahb_hreadyout" max u_cfe/ahb_hreadyout
} {
    set ends [find_timing_paths -path_delay $side -through [get_pins $through] -group_path_count 1]
    if {![llength $ends]} {
        fail "no $side path $label"
    }
    set end [lindex $ends 0]
    lappend lines [format "%-22s %s slack %8.3f ns to %s" $label $side [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$end path] pin]]]
}
report_checks -path_delay max -through [get_pins u_cfe/of_valid] -format full_clock_expanded
puts [join $lines \n]
puts "pass  views $corner: [llength $lef_pins] signal pins alike in the abstract and the timing view, paths through the block timed"
