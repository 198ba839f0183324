# one met4 wire of the first drawn trunk net moved by a met2 pitch, which the
# turn into routed wiring must refuse
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {$moved || [odb::dbStringProperty_find $net clock_trunk_route] eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {$moved || [$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} continue
            set layer [$sbox getTechLayer]
            set rect [list [expr {[$sbox xMin] + 460}] [$sbox yMin] [expr {[$sbox xMax] + 460}] [$sbox yMax]]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer {*}$rect NONE
            puts "bad case: a met4 wire of [$net getName] moved by 0.46 um"
            set moved 1
        }
    }
}
if {!$moved} {
    error "bad case: no drawn trunk net with met4"
}
