set block [ord::get_db_block]

# The trunk rule (double width and spacing on met3 and met4) goes on every
# net of both trees that drives a clock buffer, inverter or gate, from the
# ports down to the last buffer level. Nets at the registers keep the default.
source $::env(GRADE_DIR)/clock_trunk.tcl
set rule [$block findNonDefaultRule clock_trunk]
set pending [list [[$block findBTerm pix_clk] getNet] [[$block findBTerm fab_clk] getNet]]
set ruled 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
            set drives_tree 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$drives_tree} {
        $net setNonDefaultRule $rule
        incr ruled
    }
}
puts "clock trunk rule on $ruled nets"

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands, and timing is repaired after.
set ::clock_tree_built 1
read_sdc $::env(CFE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
