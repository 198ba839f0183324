read_db $::env(DB_IN)
if {$::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir clock_trunk_wire.tcl]
puts "pass  trunk wiring: every drawn trunk net kept as drawn up to [file tail $::env(DB_IN)]"
