set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# the design as globally placed, with both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

# Every query in the constraints must find something. The queries are wrapped so
# that an empty answer stops the read, unless the constraint asks with -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command constraint_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [constraint_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_IN)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename constraint_$command $command
}
result [expr {![llength $unmatched]}] "constraints that match nothing: [llength $unmatched] [lrange $unmatched 0 4]"

# every endpoint constrained
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set count 0
regexp {(\d+) unconstrained endpoints?} $text -> count
result [expr {$count == 0 && ![regexp -nocase {unconstrained} $text]}] "unconstrained endpoints: $count"
if {$count} {
    puts $text
}

# macros placed, fixed, in the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    result [expr {$inside && $fixed && !$overlaps}] "macro [$inst getName] [$inst getPlacementStatus], inside the core $inside, overlaps $overlaps"
}

# supplies: every supply pin on VDD or VSS, and both grids whole
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $open_pins]}] "supply pins on no supply: [llength $open_pins] [lrange $open_pins 0 4]"
foreach net {VDD VSS} {
    set whole [expr {![catch {check_power_grid -floorplanning -net $net} message]}]
    result $whole "power grid $net whole (straps and rails, before legalization)[expr {$whole ? "" : ": $message"}]"
}

puts "flow checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
