repair_antennas -iterations 5 -ratio_margin 30

# The repair may hang a load gate with an open output on a clock leaf, and a
# leaf with such a load counts as part of the trunk, whose width rule it then
# breaks. Such a gate gives way to a diode in its place.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match ant* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    set net [$input getNet]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        error "antennas: [$inst getName] repeats clock net [$net getName]"
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set diode [odb::dbInst_create $block $diode_master ${name}_diode]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr swapped
}
global_connect
puts "antennas: $swapped load gates on clock nets replaced by diodes"
