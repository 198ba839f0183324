set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Each flop is made again from its scan twin under the same name, since the
# database swaps only masters with the same pins. Its nets are taken over by pin name.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {__(e?df)} $master_name {__s\1}]]
    if {$twin eq "NULL"} {
        error "flop $name ($master_name) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

# Exceptions on the old flops went with them, so the constraints are read again
# for the scan flops that now carry those names.
read_sdc $::env(CFE_SDC)
