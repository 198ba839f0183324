# Repair leaves alone the nets that case analysis holds constant, and timing
# repair after the tree may have thinned the scan enable's buffers. Its nets
# are repaired with the case analysis lifted, and their cells are then kept.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|inv)_} [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [$inst getName]]
        incr kept
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "scan enable buffers kept: $kept"
