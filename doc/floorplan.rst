Floorplan and power grid
========================

The block is one flat level. Its eight SRAM macros stand in two rows of four,
with the standard cells in the band between the rows and in tapped rows along
the north and south edges. Column c holds the two banks of channel c, from
west to east. The scripts that build the floorplan find every object by
query (macros by master name, pins by port name) and take their sizes from
the design at floorplan time, so the figures below follow the netlist.
The figures of release 1.6 come from its signing run r18, beside release
1.2's where they differ.

Outline
-------

The die, the core and the signal pins are release 1.2's, so that the block
keeps its place and pins in the chip. ``flow/outline.tcl`` reads the die and
core from the pin table (``release/pin_table.txt``, described under *Pins*)
rather than deriving them from the cell area, and measures the utilization
that the cells, taps and macros give on that core. A rule that derives the
core would not hold it: the release 1.2 area gives 710.80 rows, so 0.5% less
cell area rounds to 710 rows and moves the macro rows and every pin, and
1.3% more gives 712 rows and a die over the 6,036,000 um2 goal.

Release 1.2 sized that outline from its own netlist. The core area was the
area of the standard cells, the tap cells and the macros divided by the
utilization target of 0.46, with a width of 1.6 times the height, each
flip-flop counted at the size of its scan twin and the taps at one per two
tap distances (2 x 14 um) of each row, 1.64% of the area left to rows. The
height was rounded to whole rows (2.72 um) and the width to whole sites
(0.46 um), and the die adds 4.6 um (ten sites) on the west and east and
5.44 um (two rows) on the north and south for the pins. The script still
counts the cells that way, so the utilization below compares with the
target.

======================================= ===================== =====================
Figure                                  Release 1.2           Release 1.6
======================================= ===================== =====================
Standard cells at scan size             413,971 um2           414,596 um2
Flip-flops                              9,443                 9,454
Tap cells, estimated                    60,858 um2            60,918 um2
Macros (8 x 683.1 x 416.54 um)          2,276,308 um2         2,276,308 um2
Utilization on the core                 0.460                 0.4598
Core                                    3094.42 x 1933.92 um  the same
Die                                     3103.62 x 1944.80 um  the same
======================================= ===================== =====================

Macros
------

The macro's LEF puts the pins of port 0 (``din0``, ``dout0``, ``wmask0`` and
two address bits) on its lower edge and ``dout1``, ``clk1`` and two address
bits of port 1 on its upper edge. The north row (bank 0) is therefore placed
in R0 and the south row (bank 1) in MX, which turns port 0 of every macro
toward the band. The control pins of port 0 stay on the west side and the
address pins of port 1 on the east side in both orientations.

The width left beside the four macros is shared out as four channels of
equal width, one at each end of a row and one beside each of the outer
columns, and a middle gap of twice that width between columns 1 and 2. The
middle gap carries the clock entry from the north and the bus and test pins.
A channel is at least 50 um wide, or the floorplan step stops.

The top edge of each macro lies 0.8 um above a multiple of 6.9 um from the
die origin, a grid on which SRAM columns have routed cleanly on this kit.
The north row's top edge is the highest such line at least 50 um below the
core edge, and the south row's is the lowest such line that leaves at least
50 um below its lower edge. The outer strips are then between 50 um and
57 um wide, well above the 14 um that a row needs to receive taps.

======================================= ================
Figure                                  Value
======================================= ================
Channels                                60.26 um
Middle gap                              120.98 um
North strip                             54.86 um
South strip                             54.92 um
Band between the rows                   991.1 um
======================================= ================

Rows are cut 6 um from each macro. Every gap beside a macro carries a soft
placement blockage over the height of its row, so that global placement
leaves the channels to the routes of ``dout1`` and the port-0 control pins,
while repair can still put buffers there.

The bus pins enter through the south end of the middle gap, and their wires
fan out into the band there. A partial blockage of 30% covers the band from
the gap's mouth, 45 um to 250 um above the south row and 60 um beyond the
gap on each side, during global placement, so that the bus registers and
their logic do not pack the mouth. It is removed before legalization, since
the legalizer would read it as a full blockage over the tap cells.

Read-data capture
~~~~~~~~~~~~~~~~~

The registers that capture a macro port's ``dout`` (26 per port) are kept
in a box 80 um wide and 30 um deep beside the port's clock pin, 8 um clear of
the macro: below the north row and above the south row for port 0, in the
outer strips for port 1. ``flow/capture_regions.tcl`` finds them as the
fanout of the ``dout`` pins and gives each port one inclusive region before
the first global placement, so that the scan chains are stitched on these
places. The tree then drives each clock pin and its capture registers from
one leaf buffer or from neighbouring ones, and the read-port hold check of
the specification (amendment A-1) gets nearly the whole clock path as common
path. The ``dout`` nets stay under 10 fF, and the registers' outputs carry
the data on to the window logic in a whole cycle.

Placement density and routing reserve
-------------------------------------

The standard cells fill about a seventh of the rows, so global placement
spreads them to a target density of 0.40 rather than packing clusters to the
usual 0.50. Global routing keeps 45% of the met1 tracks, 30% of the met2
tracks and 10% of the met3 and met4 tracks back for the ways into pins. With
these figures global routing ends without overflow; at a density of 0.45 or
0.50, or with 35% of met2 kept back, a few edges beside the bus registers and
the record unit stayed a track short (run record *Global route overflow and
the clock tree*).

Pins
----

Every signal pin stands at release 1.2's layer, place and size:

======================================================= ====== =====================
Ports                                                   Edge   Span
======================================================= ====== =====================
``of_*``                                                west   the band, on met3
``is_*``, ``ev_*``                                      east   the band, on met3
``ahb_*``, ``fab_rst_n``                                south  the middle gap, on met2
``fab_clk``                                             south  the middle, on met4
``pix_clk``                                             north  the middle, on met4
``pix_rst_n``, ``scan_en``, ``test_mode``, ``scan_*``   north  the middle gap, on met2
======================================================= ====== =====================

Release 1.2's IO placer put each pin next to its placed cells within these
spans, so a rebuilt placement would have moved them, ``ev_data[63:60]``
(driven from release 1.4 on) with their neighbours. The pin table therefore
records each of the 362 signal pins with its direction, layer and rectangle,
together with the die, the core and the macro places. ``scripts/pin_table.py``
wrote it once from release 1.2's base as release 1.3's make rebuilt it at
four threads, with the base fingerprint equal, and the file says that it is
generated. ``flow/pins.tcl`` places every signal pin from the table and
stops on a port that the table lacks, a pin of the table that is no port, a
changed direction or another die. The IO placer then finds every pin placed
and places none. The two clock pins are in the table like the rest: on met4,
0.60 um wide (the width of the trunk rule) at the middle of their edges, so
that each clock tree starts on a trunk layer and the router does not narrow
the trunk to reach it.

``make pin-table-check`` compares the table with a layout's die, core,
macros and pins (``PIN_LAYOUT``, by default the final DEF). Sign-off's
frozen check keeps ports, pins, pin order and outline against a DEF of the
die, the full rows, the macros and the pins, which make writes from the table
into ``build/cfe/frozen/start.def``.

Power grid
----------

The standard cells take their supply from met1 rails 0.48 um wide along every
row. Vertical met4 straps 1.6 um wide at a pitch of 27.14 um cross every area
with rows, that is the band, both outer strips and every channel (two straps
in each channel), and stop short of the macros. Horizontal met5 straps 1.6 um
wide at a pitch of 27.2 um run across the whole core, over the macros too,
and are the block's supply pins. Each macro's ring has its vertical sides on
met4, and every met5 strap that crosses a side is joined to it by vias, so
each SRAM (``vccd1``, ``vssd1``) is fed at every crossing.
The static drop is judged by the sign-off run with each macro at 5 mW.

Clock tree
----------

Both clocks enter on met4 at the middle of their edges, ``pix_clk`` on the
north and ``fab_clk`` on the south, through pins 0.60 um wide, the width of
the trunk rule, so that the router does not narrow a trunk to reach them. The
tree builder makes both trees from the pins, with a sink slew target of
0.26 ns at ss, which aims the register clock pins at about 135 ps at the
typical corner, under the 150 ps limit with room for the clock loads of a
later change (release 1.2 built to 0.28 ns and routed to 143.9 ps, which left
a metal-only change 6 ps).
It also bounds the skew at 0.3 ns and may copy clock gates, so that each
copy drives a cluster of its registers and the gate is the last buffer level
of a gated branch. Unbounded, the builder delayed the whole tree to its
latest gated branch, and the insertion ranged from 2.3 ns to 3.4 ns between
placements that differed little.

The tree is built and repaired on wire estimates that follow the slow
corner's extraction rules, the ones that sign-off extracts with at ss. The
single-layer wire values used before (met3 at minimum width) were 0.8 times
the trunk's capacitance per micron and a third of its resistance, and they
missed the latency of single branches by -0.09 to +0.30 ns once the trunk was
drawn and extracted, which left 0.555 ns of skew in release 1.1 against the
0.31 ns that the estimate showed. With the rules the estimate of each leaf
came within 0.06 to 0.21 ns of its routed and extracted latency.

After the read-capture leaves are in, ``flow/clock_drivers.tcl`` sizes the
tree's drivers on the same estimates. A leaf net whose register pins exceed
0.22 ns at ss (0.235 ns up to release 1.2) while its driver is already the largest cell of its family
(the tree builder fills a leaf with up to 64 registers) is first split: a
copy of the driver beside it, on the same input, takes the registers on one
side of the leaf's longer span. Each leaf driver of the buffer family then
takes the clock buffer (``clkbuf``) of the smallest drive that keeps the
leaf's transition within 5 ps. At equal drive a clock buffer's input is
about half the load (``clkbuf_16`` 0.0075 pF against ``buf_16`` 0.0133 pF
at ss), and a trunk net that feeds a dozen leaves is loaded more by their
inputs than by its wire: in release 1.2's first build the 13 leaf inputs on
``clknet_6_8__f_pix_clk`` came to 0.169 pF beside 0.147 pF of wire, and its
transition reached 0.496 ns. Then a trunk net whose transition exceeds
0.30 ns, or a leaf net whose register pins exceed 0.22 ns, gets the next
larger cell of its driver's family, in up to three rounds. The aims stay
under the 0.40 ns clock limit of the constraints and under the slew that
keeps the register clock pins below 150 ps at tt. Routed and extracted, the
trunk nets' transitions came out on average 7% and at most 35% above the
estimates (the trunk's detours round the macros are not in the estimate),
so a few trunk nets at the largest driver stay over the trunk aim and are
listed in the stage's log; the routed figure is judged by the clock report.
Leaf drivers were not taken below their transition: with the leaves allowed
up to 0.22 ns at ss the trunk gained 20 ps, but 61 register clock pins then
routed over 150 ps at tt.

Trunk nets
~~~~~~~~~~

The trunk set is found by connectivity in ``flow/clock_trunk_nets.tcl``,
which the flow and the trunk report both use. From each clock port the walk
passes every cell whose timing view has a combinational arc from the pin
that the clock reaches (buffers, inverters, delay cells, clock gates and any
other combinational cell) and stops at register and macro clock pins. Every
net it meets is a trunk net, except a net whose loads are all register or
macro clock pins, which is a leaf net. The two port nets are always trunk
nets. A delay cell added late is therefore found without any change to the
scripts. The rule is 0.60 um wide with 0.60 um spacing on met3 and met4,
twice the kit's minimum on both layers. The trunk is drawn to it by script
(see Trunk wiring).

A trunk net meets the rule when all of the following hold:

- It has met3 or met4 wire.
- Its met1 and met2 wire is pin access alone, one landing per cell pin, as
  derived below.
- None of its met3 or met4 wire is narrower than 0.60 um.
- Every met3 or met4 shape of the net (wire, via pad or patch) keeps at
  least 0.60 um from every shape of another net on the same layer. Signal
  and supply wires, pins and obstructions of cells and macros, and fill all
  count.

Landing at a cell pin
~~~~~~~~~~~~~~~~~~~~~

The cells of the kit have their pins on li1, so a trunk net reaches each cell
pin through a via stack. A contact (mcon) joins the pin to met1, via joins
met1 to met2, and via2 joins met2 to the net's own met3. The kit allows
these cuts to stack. The met1 and met2 wire of a landing is measured along
its centre line from via centre to via centre, and its longest length follows
from the track pitches of the technology LEF.

================  ==========  =========  ========  =============================
Layer             Direction   Pitch      Offset    Role in the landing
================  ==========  =========  ========  =============================
met1              horizontal  0.34 um    0.17 um   the contact's track
met2              vertical    0.46 um    0.23 um   the track of via and via2
met3              horizontal  0.68 um    0.34 um   the track of via2 and the net
================  ==========  =========  ========  =============================

Met2 runs vertically from via to via2. The contact stands on a met1 track at
0.17 + 0.34 j um, and via2 must stand on a met3 track at 0.34 + 0.68 k um.
Every met1 track therefore lies 0.17 um from one of the two met3 tracks
around it and 0.51 um from the other. The net's met3 is routed on either of
them, since its track is chosen for the whole run and not for one pin, so the
met2 landing can need 0.51 um.

Met1 runs horizontally from the contact to via. Via stands on a met2 track,
whose grid is also the li1 grid of the cell pins, so it can stand over the
contact and need no met1. Where the stack of a neighbouring pin holds that
track, via moves to the next met2 track, one met2 pitch (0.46 um) away.

Every pad of the stack already meets the minimum area of its layer (the met1
pad of via is 0.32 x 0.26 um against 0.083 um2, the met2 pads at least
0.26 x 0.32 um against 0.0676 um2), so no landing grows for area. The
longest landing at a cell pin is thus 0.46 + 0.51 = 0.97 um of met1 and met2
together. Any longer piece, a piece without via2 to met3, and any met1 or met2
that joins two pins or none is wire off the trunk layers.

Trunk wiring
~~~~~~~~~~~~

The trunk is drawn by script in a stage of its own (``flow/clock_trunk.tcl``),
after the tree, the read-capture leaves and the timing repair that follows
them, and before global routing. ``flow/trunk_route.py`` computes the wiring
from the shapes and pins that the stage writes out, and the stage draws it
as special wiring, which neither router changes, and holds the trunk's cells
in place. Beside every trunk shape on met3 and met4 the stage puts an
obstruction band from 0.30 um to 0.60 um off the shape. The router sees the
band at its minimum spacing from the trunk and keeps signals a further
minimum spacing from the band, so no signal comes nearer than 0.90 um. Once
detailed routing is done, ``flow/clock_trunk_wire.tcl`` checks that each
trunk net's special wiring is still exactly what the stage drew, turns it
into the net's own routed wiring under the trunk rule from the route kept on
the net, and takes the bands and the stage's placement blockages out. Each
straight run becomes one segment, since the extraction charges the end
extensions of every segment as wire. The router's own rules then check the
whole layout again
(``5_route_drc_trunk.rpt``). The router's report of the detailed routing
itself counts every band as a short with the trunk beside it and is not read.

The wiring lies on a grid. Met3 runs along one line through the middle of
each row, 1.36 um from the row's rails, where the supply vias at the met4
straps stay 0.89 um from a trunk wire. Met4 runs on the met2 tracks
(0.23 + 0.46 k um), so that a met4 line passes over every stack. A node of
the grid is closed on a layer where a wire centred on it would come within
0.60 um of a fixed shape (supply straps and their vias, macro pins and
obstructions, ports). This shuts the met4 lines within 1.70 um of each
strap centre and the macros with their rings. Wires of two nets stay at
least three met2 tracks (1.38 um) apart from centre to centre, and a stack
keeps the nodes within 1.20 um of it for its own net. Every via3 sits in a
square of the rule's width on both layers, which meets the minimum area.

Each pin gets one stack. A pin with met1 of its own (the clock pin of the
clock gates) takes via on that met1. Otherwise the contact stands on the
pin's li1, and via and via2 stand over it or one or two met2 pitches along
the contact's met1, where the stack of another pin in the same row needs
room. Met1 of two stacks keeps the minimum spacing even on one net, so that
no met1 joins two pins, and a contact and its via are never so close that
their pads leave a notch. A stack keeps clear of the cell's own met1 and
contacts. The longest landing is two met2 pitches of met1 (0.92 um) and no
met2, within the 0.97 um derived above. Via2 lands on a square of met3 of
the rule's width, and where the pin lies off the row's line, met3 of the
rule's width joins it to the line.

Nets are routed one at a time, those with the widest spread first. From the
driver's stack (or the port's met4, brought down to a line 1.5 um inside the
die edge) the tree grows to each load in turn, nearest first, by an A*
search over both layers that charges the length of wire and 4 um for each
via3. A load is reached on met4 above a node of its own line, from which its
met3 runs to the stack, and no later path runs along that met3. That met3
is bounded by the load's gate area, so that the met3 a gate sees before met4
joins it to the driver stays under 70% of the kit's side-area ratio of 400
(55 to 70 um for the clock pin of a clock gate). A load on the driver's own line
joins the driver's met3 directly where it can, since that met3 sees the
driver's diffusion. Where two paths close a ring, the later edge is dropped.
The north pin's root net comes down from the pin's line on the met4 line
nearest the root buffer, and the upper levels follow the free met4 lines of
the middle gap between the top macros into the band. A net that finds no
path is routed again before the others, up to four passes.

Where the stacks of a row cannot all be placed with a way out to a free met4
line, most often where a strap shuts the lines beside a cell, the stage
shifts one of the cells by the fewest sites that make room. Where a small
cell's input and output can only stand apart with a landing over another
cell's pin, the stage puts a placement blockage over the landing's stretch
of the row. It then legalizes the rows with the trunk's cells held, so that
the other cell moves away, and computes the wiring again, for up to four
rounds. The blockages stay until the trunk becomes routed wiring, so that
repair after global routing places nothing under a landing. A net that
still finds no wiring is left to the routers under the trunk rule, and the
trunk report lists it.

Balance after the trunk
~~~~~~~~~~~~~~~~~~~~~~~

The trunk's drawn lengths differ from those the tree was built on, so the
leaf level is balanced once more after detailed routing, while the trunk is
still special wiring that the router keeps
(``flow/clock_balance_route.tcl``). The routed layout, with the trunk turned
into routed wiring in a separate session, is written as DEF and extracted
with the slow corner's rules and the kit's contact resistances, exactly as
sign-off extracts it. ``flow/clock_balance.tcl`` then reads the latency of
every pixel-clock sink at ss with the aging derate and makes only changes
that keep every trunk pin in place:

- A register moves from the latest leaf net to a leaf net of the same
  branch (the same clock gates with the same enables, and the same count of
  inversions), whose buffer is within 80 um and at least 0.02 ns earlier.
  The capture registers of a macro port stay on their port's leaf.
- The buffer of the earliest leaf is swapped for a smaller size of its own
  family only where the new cell's input pin still holds the trunk's
  contact, so the trunk's via stack lands exactly as drawn.

A change stays only if the skew over all sinks falls, or holds while the
sinks within 0.03 ns of either end draw back, if no leaf pin gets a slower
slew than the tree already has at its worst, and if the worst setup and hold
slack at ss stay above 0.3 ns and 0.1 ns or where they stood. The changes
are listed in ``build/cfe/orfs/reports/sky130hd/cfe/base/clock_balance.txt``.
Their nets are routed again, and the trunk then becomes routed wiring as
described above. Delay cells and larger buffers would move or add trunk
pins, so they are used only before the trunk is drawn, and the trunk is not
drawn again. The clock report then judges insertion and skew on the
parasitics of the sign-off run itself.

Scan
----

Flip-flops are swapped for their scan twins right after the floorplan and
stitched after the first global placement. The flops of each clock domain are
ordered in columns 30 um wide, up one column and down the next, and the order
is cut into seven pieces of equal length for ``pix_clk`` and one for
``fab_clk``. The stages of each synchronizer stay together in their order, and
no cut falls inside them, so no chain ends on a first stage. The chains are
listed in ``build/cfe/scan_chains.txt``.

Spare cells
-----------

The block carries clusters of spare cells in its base layers, so that a
later functional change can be made in the metal and via layers alone. Each
cluster leans to drive, because release 1.3's change ran out of
buffer-capable spares around it while the weak kinds stayed idle (design
review, A-7). The flop is the type of most chained flops.

=========  =============================  =====  ===============================
Type       Cell                           Count  Use
=========  =============================  =====  ===============================
``buf``    ``sky130_fd_sc_hd__buf_2``         3  buffering a long net
``buf4``   ``sky130_fd_sc_hd__buf_4``         1  buffering a long net
``inv``    ``sky130_fd_sc_hd__inv_2``         2  logic, inverter pairs
``nand2``  ``sky130_fd_sc_hd__nand2_2``       2  logic
``nor2``   ``sky130_fd_sc_hd__nor2_2``        1  logic
``and2``   ``sky130_fd_sc_hd__and2_2``        1  logic, buffering
``or2``    ``sky130_fd_sc_hd__or2_2``         1  logic, buffering
``mux2``   ``sky130_fd_sc_hd__mux2_2``        1  logic, buffering
``xor2``   ``sky130_fd_sc_hd__xor2_2``        1  logic
``a21oi``  ``sky130_fd_sc_hd__a21oi_2``       1  logic
``sdff``   ``sky130_fd_sc_hd__sdfxtp_1``      1  register, stitched into a chain
``diode``  ``sky130_fd_sc_hd__diode_2``       2  antenna repair
``tie``    ``sky130_fd_sc_hd__conb_1``        1  low level for the inputs
=========  =============================  =====  ===============================

Measured on release 1.3's change at ss within the 0.75 ns data transition, a
``buf_2``, ``and2_2``, ``or2_2`` or ``mux2_2`` drives about 600 um of net, a
``nand2_2`` about 300 um, and a ``nor2_2``, ``a21oi_2`` or ``xor2_2`` 150 to
200 um. That change gave a spare flop a budget of 60 um to a clock leaf.

Every input of a cluster's cells, the flop's ``D``, ``SCD``, ``SCE`` and
``CLK`` included, is tied to the ``LO`` output of the cluster's own tie
cell. ``HI``, every output and both diodes are left open. A cell is named
``spare_<row>_<column>_<type>_<index>`` and the tie net
``spare_<row>_<column>_tie``, where row and column count 25 um squares of
the core from its south-west corner to the cluster's planned centre.

Reach
~~~~~

Clusters stand over every part of the core that has rows, not only over
tiles with registers. Three reaches bound them, measured from the middle of
a cluster's cells:

================================  =========  ===================================
Point                             Reach      So that
================================  =========  ===================================
every register                    150 um     a new flop finds a clock leaf within
                                             its stub
every signal pin                  200 um     a port bit gets a buffer-capable
                                             driver near its pin
every point of the rows           300 um     a net anywhere can take a repeater
                                             within a ``buf_2``'s reach
================================  =========  ===================================

A cluster keeps clear of the capture regions of both ports, of the channels
beside the macros, which carry the captured data's buffers and the clock
branches to the strips (up to 52 buffers in a channel in release 1.2), of
the partial blockage at the bus pins, of tap cells and of the macros and
their row cut. The channels are reached from the clusters at their two ends,
in the band and in the strips. The spare cells come to about 3% of the
placed cells.

``flow/spare_cells.tcl`` runs after global placement and before the first
legalization, so the legalizer places the logic around the clusters. It
writes the rows, the keep-outs, the registers as placed and the signal pins
to ``build/cfe/reports/spare_layout.txt``, and ``flow/spare_plan.py``
chooses the cluster centres from every place where a cluster's three rows
fit clear of the keep-outs, on a 10 um grid. It covers the registers first,
then the pins, then points every 10 um along every third row, each time
taking the centre that covers the most points still bare, and drops any
cluster that the others make redundant. It then takes clusters out one at a
time where moving a single neighbour covers what the two left bare. The plan
keeps 5 um under the pin and row reaches for the clusters' own offsets and
15 um under the register reach, because repair and detailed placement move
registers after the plan (up to 16.2 um in release 1.6's first build, which
left one register 154.7 um from its cluster with 5 um). The rows' reach also
loses half the diagonal between their sample points. The plan is written to ``build/cfe/reports/spare_plan.txt``.

Each cluster is placed in three adjacent rows, in each row's own
orientation, at the free sites nearest its planned centre: the flop, the
``xor2`` and a ``buf`` in the first, ``mux2``, ``a21oi``, ``and2``, ``or2``,
a ``nand2`` and the ``buf4`` in the second, the rest in the third. The tie
cell keeps one empty site on each side, the padding that every tie cell gets
to avoid the npc.2 rule of the kit. The cells are FIXED, and the cells and
tie nets are marked dont_touch, so that timing repair and buffering leave
them alone.

======================================= ================ ================ ================
Figure                                  Release 1.2      Release 1.4      Release 1.6
======================================= ================ ================ ================
Cells a cluster                         16               18               18
Clusters                                64               61               66
Spare cells                             1,024            1,098            1,188
Share of the placed cells               2.6%             2.95%            3.16%
Farthest register                       144.8 um         146.5 um         138.3 um
Farthest signal pin                     not bound        192.5 um         192.5 um
Farthest row point                      not bound        292.6 um         295.5 um
======================================= ================ ================ ================

The figures of release 1.6 come from the placed DEF of run r18, whose
placement holds 37,588 cells (fill, decap and taps aside). The farthest row
point lies at (2574.6, 1459.3) um, at the north edge of the band, and the
farthest signal pin is ``is_data[7]``. Two cluster centres that the plan puts
in one 25 um naming square stop the spare stage with an error; release 1.6's
plan has none, and a spacing rule that would prevent it changed the plan of
release 1.6's netlist (run record *Release 1.6*, r18h).

.. figure:: spare_cells.png

   Spare clusters (marked 10 um beyond their cells) over the placed cells.
   ``make spare-picture`` draws it from the placed DEF.

Later steps leave the spares as placed and connected. Scan stitching runs
before them, the tree builder finds no spare flop on a clock, since each
flop's clock is tied low, and antenna repair and fill work around them. The
clock report counts only registers on a clock, and the scan-shift check
leaves unused spare flops off the chains, so neither figure includes them.

Changes in metal
~~~~~~~~~~~~~~~~

A change after release connects spare cells by metal and vias alone. A spare
keeps its master and place, and its input is taken off the tie net and
joined to its new driver. A spare flop that the change uses is stitched into
the nearest chain in the same change: its ``SCD`` from the previous flop of
that chain, its ``SCE`` from the scan enable tree, and its ``Q`` to the next
flop's ``SCD``, so the block stays full scan. Its ``CLK`` joins the nearest
leaf net of its clock. Antennas on the new nets are repaired only with the
cluster's diodes and by moving wire to another layer, since a diode inserted
by the router would be a change of the base layers.

Release 1.5 was such a change, on release 1.4's routed layout. Its patches
(``eco/``), its mapping onto spare cells (``flow/eco_plan.py``), its edit,
estimate and routing stages (``flow/eco_*.tcl``, ``flow/eco_def.py``,
``flow/eco_wiring_faults.sh``) and its sign-off configuration
(``signoff/cfe_eco.toml``) stay in the tree for a later change, but they are
written for release 1.4's netlist and layout, so they run only at commit
9be67f7 (``make eco`` there), whose documents describe them. Release 1.6 is
built through the whole flow and uses none of them.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF, the flow settings and
the pin table, and fails on any departure from the above: die and core
against the pin table, aspect and utilization, macro orientation, grid,
channels and strips, soft blockages, cells within the row cut, pin edges and
layers, signal wires on met5, and chain count, balance, connection and
ends. It also counts the spare clusters and their cells by type, and fails
when there is none or when a cluster's mix, its FIXED status or its tie
connections are wrong. It measures the three reaches of the clusters, over
every register and signal pin and over every row sampled each 5 um and at
both ends of each piece, and the spares' share of the placed cells (fill,
decap and taps aside), and fails past 150, 200 and 300 um or outside 2.5% to
3.5%. ``tests/cases/floorplan_bad_edits.tcl`` turns a macro, moves a pin and
cuts a chain, ``tests/cases/spare_bad_edits.tcl`` breaks one cluster,
``tests/cases/spare_cluster_removed_edits.tcl`` takes out the cluster
nearest ``ev_data[63]`` and ``tests/cases/spare_removed_edits.tcl`` removes
every spare, and the check fails on each (on the placement of run r16a).
