# The leaf level of the pixel clock is balanced once on the routed layout,
# with the drawn trunk extracted as sign-off extracts it at ss, while the trunk
# is still special wiring that the router keeps. The changes are routed, and
# the trunk then becomes routed wiring. The trunk is not drawn again.
set flow_dir [file dirname [file normalize [info script]]]
source $::env(BALANCE_HOOK_TCL)
set block [ord::get_db_block]
set work [file join $::env(RESULTS_DIR) clock_balance]
file delete -force $work
file mkdir $work

write_db $work/routed.odb
balance_layout_script $flow_dir/clock_trunk_def.tcl $work/def.log \
    [list DB_IN=$work/routed.odb DEF_OUT=$work/routed.def]
balance_extraction_script $flow_dir/extract.tcl $work/extract.log \
    [list LEF_FILES=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] DEF_IN=$work/routed.def \
         VIA_OHMS=$::env(EXTRACT_VIA_OHMS) RCX_RULES=$::env(EXTRACT_SLOW_RULES) SPEF_OUT=$work/routed_ss.spef]
balance_layout_script $flow_dir/clock_balance.tcl $work/balance.log \
    [list DB_IN=$work/routed.odb SPEF_IN=$work/routed_ss.spef SDC_IN=$::env(CFE_SDC) LIB_FILES=$::env(SLOW_LIB_FILES) \
         GRADE_DIR=$::env(GRADE_DIR) GRADE_TCL=$::env(GRADE_TCL) SIGNOFF_ROLE=slow CHANGES_OUT=$work/changes.txt \
         BALANCE_REACH=$::env(CLOCK_BALANCE_REACH) BALANCE_MARGIN=$::env(CLOCK_BALANCE_MARGIN) \
         BALANCE_BAND=$::env(CLOCK_BALANCE_BAND) BALANCE_TRIALS=$::env(CLOCK_BALANCE_TRIALS) \
         BALANCE_SETUP_FLOOR=$::env(CLOCK_BALANCE_SETUP_FLOOR) BALANCE_HOLD_FLOOR=$::env(CLOCK_BALANCE_HOLD_FLOOR) \
         BALANCE_SLEW=$::env(CLOCK_BALANCE_SLEW)]
file copy -force $work/changes.txt [file join $::env(REPORTS_DIR) clock_balance.txt]

# the changes, each net whose pins changed left unrouted
global_route -start_incremental
set touched [dict create]
set applied 0
set stream [open $work/changes.txt r]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        move {
            lassign $words kind pin from to
            set iterm [$block findITerm $pin]
            set from_net [$block findNet $from]
            set to_net [$block findNet $to]
            if {$iterm eq "NULL" || $from_net eq "NULL" || $to_net eq "NULL" || [$iterm getNet] ne $from_net} {
                error "clock balance: cannot apply: $line"
            }
            $iterm disconnect
            $iterm connect $to_net
            dict set touched $from_net 1
            dict set touched $to_net 1
        }
        swap {
            lassign $words kind name old new
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
                error "clock balance: cannot apply: $line"
            }
            $inst swapMaster [[ord::get_db] findMaster $new]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set touched [$iterm getNet] 1
                }
            }
        }
        default {
            error "clock balance: unread line: $line"
        }
    }
    incr applied
}
close $stream
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {$applied} {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_balance.rpt] {*}$::env(DETAILED_ROUTE_ARGS)
}
puts "clock balance: $applied leaf changes applied, [dict size $touched] leaf nets routed again"

source [file join $flow_dir clock_trunk_wire.tcl]
