set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc first_via {net bottom} {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] eq $bottom} {
            return [$shape getViaXY]
        }
    }
    error "[$net getName] has no via above $bottom"
}

proc root_net {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                return [$output getNet]
            }
        }
    }
    error "no cell after $port"
}

# a 5 um met2 run from a landing of the net after the pixel clock's first cell
set net [root_net $block pix_clk]
lassign [first_via $net met2] x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 5000}]
$encoder end
puts "edit: 5 um of met2 on [$net getName] from ($x $y)"

# a met3 piece at the default width on the net after the fabric clock's first cell
set net [root_net $block fab_clk]
lassign [first_via $net met3] x y
$encoder append [$net getWire]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "edit: 2 um of met3 at the default width on [$net getName] from ($x $y)"
