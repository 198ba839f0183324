Floorplan and power grid
========================

The block is one flat level. Its eight SRAM macros stand in two rows of four,
with the standard cells in the band between the rows and in tapped rows along
the north and south edges. Column c holds the two banks of channel c, from
west to east. The scripts that build the floorplan find every object by
query (macros by master name, pins by port name) and take their sizes from
the design at floorplan time, so the figures below follow the netlist.
The figures come from the build of the RTL at the commit "Set COOC_LEVELS to
6 from the trial placements" (``COOC_LEVELS`` = 6).

Outline
-------

The core area is the area of the standard cells, the tap cells and the
macros divided by the utilization target of 0.46, with a width of 1.6 times
the height. ``flow/outline.tcl`` counts each flip-flop at the size of its
scan twin, since the scan swap follows in the same step. Tap cells are not
placed yet at that point. They stand one per two tap distances (2 x 14 um)
of each row, so they take 0.46 / 28 = 1.64% of the area left to rows, and
the core area A follows from

   0.46 A = cells + macros + 0.0164 (A - macros)

The height is rounded to whole rows (2.72 um) and the width to whole sites
(0.46 um). The die adds 4.6 um (ten sites) on the west and east and 5.44 um
(two rows) on the north and south for the pins.

======================================= ================
Figure                                  Value
======================================= ================
Standard cells at scan size             413,971 um2
Flip-flops                              9,443
Tap cells, estimated (placed: 47,704)   60,858 um2
Macros (8 x 683.1 x 416.54 um)          2,276,308 um2
Core                                    3094.42 x 1933.92 um
Die                                     3103.62 x 1944.80 um
======================================= ================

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

Pins
----

Pins are placed on met3 at the west and east edges and on met2 at the north
and south edges, always within the band's height at the west and east. The
two clock pins are on met4, so that each clock tree starts on a trunk layer:

======================================================= ====== =====================
Ports                                                   Edge   Span
======================================================= ====== =====================
``of_*``                                                west   the band
``is_*``, ``ev_*``                                      east   the band
``ahb_*``, ``fab_rst_n``                                south  the middle gap
``fab_clk``                                             south  the middle, on met4
``pix_clk``                                             north  the middle, on met4
``pix_rst_n``, ``scan_en``, ``test_mode``, ``scan_*``   north  the middle gap
======================================================= ====== =====================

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
north and ``fab_clk`` on the south. The tree builder makes both trees from
the pins, with a sink slew target of 0.28 ns, which keeps register clock
pins under 150 ps at the typical corner and the insertion delay under its
cap. After the tree, ``flow/post_cts.tcl`` walks each tree from its port and
puts the grade's trunk rule (twice the minimum width and spacing on met3 and
met4) on every net that drives a clock buffer, inverter or gate. Nets that
reach only registers and macros keep the default rule.

The plan's scripted trunk, a root buffer at the north middle, a centre
buffer in the band and taps at the ingest, each column and the east end, was
built in five variants. None met both the 3.5 ns insertion cap and the
0.6 ns skew cap, because the tree builder balances neither the taps against
one another nor gated branches against free ones (figures in the run
record of the trunk trials). The tree from the pin runs its upper levels
down the middle gap into the band, much as the plan's trunk does.

Two rules remain unmet and are listed as open items. Each net under the
trunk rule also has met1 and met2 wiring where it reaches cell pins, so the
strict reading of the rule (no wire off met3 and met4) fails on all of
them. Macro clock pins are not balanced against their own capture
registers, and 12 of the 16 arrive outside 0 to 0.15 ns after them.

Scan
----

Flip-flops are swapped for their scan twins right after the floorplan and
stitched after the first global placement. The flops of each clock domain are
ordered in columns 30 um wide, up one column and down the next, and the order
is cut into seven pieces of equal length for ``pix_clk`` and one for
``fab_clk``. The stages of each synchronizer stay together in their order, and
no cut falls inside them, so no chain ends on a first stage. The chains are
listed in ``build/cfe/scan_chains.txt``.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow settings
and fails on any departure from the above: aspect and utilization, macro
orientation, grid, channels and strips, soft blockages, cells within the row
cut, pin edges and layers, signal wires on met5, and chain count, balance,
connection and ends. ``tests/cases/floorplan_bad_edits.tcl`` turns a macro,
moves a pin and cuts a chain, and the check fails on it.
