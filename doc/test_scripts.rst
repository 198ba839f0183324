=====================
Project check scripts
=====================

Eight checks of the project's own stand beside sign-off. The four-state check
shows that no control output of ``cfe`` is unknown after reset, in the RTL and
in its netlists. The scan shift check shifts a pattern through each of the
eight chains of the stitched netlist and measures every chain's length against
the chain list that the layout flow writes. The clock report measures the
pixel clock's insertion delay and skew over every sink and makes the read-port
hold check of every macro on the routed layout, and the clock trunk report
holds every trunk net to the trunk rule. The trunk wiring check shows that
the routers left the drawn trunk as drawn, and the trunk parasitics check
that the extracted parasitics hold the trunk wiring. The base fingerprint
check compares the base layers of the routed layout with the fingerprint
committed at release, and the pin table check the die, core, macros and
signal pins of a layout with release 1.2's. Each check is seen to fail on a deliberately broken
input, kept in ``tests/cases/``.

The checks read the layout that the ``CHECK_*`` variables name (the
placed DEF, the final DEF and database, the chain list, the synthesized
netlist and the design file), by default the files of the build under
``build/cfe``, so that a later change can point them at its own layout.

Release 1.5's metal-only change ran the same checks on its own layout
through ``make eco-checks``, with three checks of its own. Those targets stand
at commit 9be67f7 and are not part of release 1.6's make.

The first two run their check and then the broken input, and exit non-zero
when the check misses or when the broken input is not caught. Both use the
four-state simulator, whose command and options ``SIM_RUN`` gives, as
``tools/tools.mk`` sets it, and the kit's functional cell models
(``FUNCTIONAL`` defined, ``UNIT_DELAY`` empty, with ``primitives.v``), the
SRAM's model from ``sky130_sram_macros`` and no specify blocks. Every file they
write goes to ``build/checks/``.

Four-state check
================

The bench ``tests/xcheck/cfe_xcheck_tb.sv`` instantiates ``cfe`` and reaches it
only through its ports. Every register of the design and of the models starts
unknown.

================  ==========================================================
item              setting
================  ==========================================================
``pix_clk``       12.5 ns
``fab_clk``       20 ns, rising edges 3.7 ns after time 0 and every 20 ns
resets            both low from 1 ns; ``fab_rst_n`` released 1 ns after its
                  eighth rising edge, ``pix_rst_n`` at 163.7 ns, between edges
idle inputs       ``scan_en``, ``test_mode``, ``scan_in``, ``of_valid``,
                  ``of_first``, ``of_last``, ``of_tag``, ``of_data`` at 0;
                  ``ev_ready`` at 1; AHB-Lite idle (``ahb_hsel`` 0,
                  ``ahb_htrans`` IDLE, ``ahb_hready`` 1)
traffic           a write of 1 to ``COMMIT``; ``STATUS`` read until the pixel
                  side holds sequence 1; one tile of 512 beats with tag
                  0xC0DE and random pixels; the 1,024 image-store beats and
                  the 13 record beats it gives
================  ==========================================================

The outputs are sampled at both edges of their clock, from the fourth rising
edge of ``pix_clk`` and the second of ``fab_clk`` after the resets assert,
until the end of the run.

=========================================================  ===================================
output                                                     must be known
=========================================================  ===================================
``of_ready``, ``is_start``, ``is_valid``, ``ev_valid``,    always
``ev_first``, ``ev_last``, ``is_data``
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``           always
``scan_out``                                               always, in the RTL and the
                                                           synthesized netlist
``is_tag``                                                 while ``is_start`` is high
``ev_data``                                                while ``ev_valid`` is high
=========================================================  ===================================

While ``pix_rst_n`` is low, ``of_ready``, ``is_start``, ``is_valid`` and
``ev_valid`` must also be 0. A run passes when no sample misses and the
traffic is complete: the snapshot seen in ``STATUS``, one ``is_start``, 1,024
image-store beats and one record of 13 beats with one ``ev_first`` and one
``ev_last``.

Once the chains are stitched, ``scan_out`` is the output of the last flop of
each chain. In the functional mode that flop is an ordinary register, which
may have no reset, so the script does not check ``scan_out`` on a netlist that
holds scan flops and says so in its summary.

The script runs the RTL (the files of ``design.json``), the synthesized
netlist ``build/cfe/synth/cfe.v``, and every netlist named in
``XCHECK_NETLISTS``, such as the stitched netlist of the scan shift check or
the routed one. A netlist named but not built fails. Then it applies each
patch in ``tests/cases/xcheck/`` to a copy of ``rtl/`` and runs that copy,
which must fail with a miss. ``record_reset.patch`` takes the reset values of
``ev_first`` and ``ev_last`` away, so both are unknown until the first record
beat.

.. code-block:: sh

   SIM_RUN="..." scripts/xcheck.sh                 # RTL, synthesized netlist, bad cases
   SIM_RUN="..." scripts/xcheck.sh rtl bad         # a selection
   SIM_RUN="..." XCHECK_NETLISTS=build/checks/scan/cfe_stitched.v scripts/xcheck.sh

Logs and file lists are in ``build/checks/xcheck/``. The first miss of each
output is printed with its time and value, and each output's count of misses
at the end.

Scan shift check
================

The check reads the layout as DEF (``build/cfe/cfe_placed.def`` by default,
or the routed DEF when it exists) and writes its netlist with OpenROAD's
``read_def`` and ``write_verilog`` (``tests/scan/write_netlist.tcl``). A
Verilog netlist can be given instead. The chain list is
``build/cfe/scan_chains.txt``, in which the layout flow writes a line
``chain INDEX CLOCK COUNT`` for each chain, followed by its flops from
``scan_in`` to ``scan_out``.

``tests/scan/chain_list.py`` first holds the list against the netlist:

- eight chains, 0 to 6 on ``pix_clk`` and 7 on ``fab_clk``;
- each chain's count equal to the flops listed under it;
- the longest pixel-clock chain at most 10% longer than the shortest;
- every listed flop a scan flop of the netlist, every scan flop in exactly
  one chain, and no flop of the netlist without a scan input. An unused spare
  flop (``spare_*``) has its clock and scan pins tied low and is counted
  apart, off the chains. A spare flop that a change has stitched in is
  listed like any other.

The bench ``tests/scan/cfe_scan_tb.sv`` then holds ``test_mode`` and
``scan_en`` at 1, both resets high (in ``test_mode`` ``pix_rst_n`` reaches the
flops directly) and every other input at its idle value. Each cycle is 40 ns.
Every chain gets its own pseudo-random sequence (a 32-bit xorshift from its
own seed) on ``scan_in``, and its ``scan_out`` is recorded before each rising
edge of its own clock:

=====  ======================  ==============================================
step   clocks                  cycles
=====  ======================  ==============================================
1      both                    longest chain in the list + 256
2      ``pix_clk`` alone       64
3      ``fab_clk`` alone       64
4      both                    64
=====  ======================  ==============================================

A chain's length is the shortest lag at which every later output bit equals
the input bit that many of its clock's edges before, over at least 128 bits.
An inverted chain also matches and is reported as inverted. The bits before
that lag are the chain's unknown start state. Because a chain records only at
its own clock's edges, a flop on the other clock breaks its sequence in step 2
or 3. The check passes when every chain's length equals its count in the
list.

The broken input is described in ``tests/cases/scan/cut_chain.txt`` as
``cut CHAIN POSITION`` (chain 3 ahead of its 200th flop). The script ties the
``SCD`` input of that flop of the list low in a copy of the netlist, runs the
bench on the copy, and requires that the cut chain misses and every other
chain passes.

.. code-block:: sh

   SIM_RUN="..." scripts/scan_shift.sh                              # placed DEF, flow's list
   SIM_RUN="..." scripts/scan_shift.sh LAYOUT.def build/cfe/scan_chains.txt

============  ===================================================  ==========================
variable      meaning                                              default
============  ===================================================  ==========================
SIM_RUN       four-state simulator command and options             none, required
SCAN_LAYOUT   DEF or Verilog netlist of the stitched design        ``build/cfe/cfe_placed.def``
SCAN_CHAINS   the flow's chain list                                ``build/cfe/scan_chains.txt``
SCAN_DIR      output folder                                        ``build/checks/scan``
OPENROAD      OpenROAD binary that writes the netlist              ``openroad``
SRAM_LEF      SRAM LEF for ``read_def``                            the kit's LEF
============  ===================================================  ==========================

The netlist, the list check (``list.txt``), the logs and the broken copy are
in ``build/checks/scan/``.

Clock report
============

``scripts/clock_report.tcl`` measures the pixel clock's insertion delay and
skew over every sink and makes the hold check of the macro read ports that
*cfe: per-cell feature extractor*, *Clock tree*, gives. ``make clock-report``
runs it on the routed database ``6_final.odb`` once for each corner, each in a
timing session of its own so that no delay of another corner enters. A
session reads the functional constraints with the grade's derates for its
role, reads the parasitics that sign-off extracts for that corner and
propagates the clocks. ``make signoff`` gives it sign-off's own SPEF files
(``CLOCK_SPEF_DIR=build/signoff/cfe/parasitics``), so each clock target has
one figure. Run alone, the target extracts them the same way from the routed
DEF (``flow/extract.tcl``: the kit's max, nominal and min rules at ss, tt and
ff, with its contact resistances), which gave sign-off's files of release 1.1
to the last digit.

================  ========  ================================================
corner            role      checks
================  ========  ================================================
``ss_100C_1v60``  slow      insertion and skew against their limits, clock
                            transition, macro read hold
``tt_025C_1v80``  typical   figures only
``ff_n40C_1v95``  fast      macro read hold, insertion and skew as figures
================  ========  ================================================

The sinks of ``pix_clk`` are the clock pins of its registers and the 16 macro
clock pins (``clk0``, ``clk1``), and those of ``fab_clk`` its registers. At each
sink the early and late arrival of the rising edge is taken from the clock
port. Insertion delay is the latest late arrival, and skew is the latest less
the earliest late arrival over all sinks of the clock.

The clock transition is the largest rising or falling slew on any pin of
either tree, the trunk nets and the leaf nets at the registers and macros,
against the 0.40 ns clock limit of the constraints. Sign-off's electrical
check holds every pin to the 0.75 ns data limit, so this limit is judged
here alone. It is checked at ss and printed at tt and ff.

The capture registers of a macro port are the registers in the fan-out of its
``dout`` pins. Antenna diodes on those nets are not counted. For each of them
the timer's hold paths through the ``dout`` pins, rising and falling, give the
delay from ``dout`` to D and the capture side of the check: the late register
clock arrival, the common-path credit, the hold time and the hold uncertainty.
The macro launches ``dout`` on the falling edge, so the report puts the early
rising arrival at the macro clock pin in place of the path's launch and its
clock-to-``dout`` arc. The timer's slack less half a period and that arc would
use the falling edge's arrival instead, which comes later through the
inverting levels of the tree. The common-path credit is the same for either
launch edge, because the timer takes it at the common pin on the capture
edge's transition. The functional constraints set the 0.05 ns hold
uncertainty, so it is already in every path and is not counted again. A path
that carries less is raised to 0.05 ns. The report states which case it found,
and the check fails when common-path pessimism removal is off.

Each check prints one line with ``pass`` or ``FAIL``, and figures without a
limit print as ``info``. The hold check prints one line for each macro clock
pin, with its count of capture registers and the worst figure and register.
The target fails when a limit is missed, when a sink has no rising arrival,
when a macro port has no capture register or one of them has no hold path,
when a clock reaches no register, or when a session stops.

===============================================  ==================================================
file                                             content
===============================================  ==================================================
``build/cfe/reports/clock_arrivals_CORNER.txt``  early and late arrival at every sink of both
                                                 clocks, and at ss and ff every capture register
                                                 with the terms of its hold figure and its verdict
``build/cfe/reports/clock_insertion.txt``        for each corner the minimum, mean and maximum late
                                                 arrival over the registers, the macro clock pins
                                                 and all sinks of each clock, with insertion and
                                                 skew, and the command that made the file
===============================================  ==================================================

==============  ===========================================================  =============
variable        meaning                                                      default
==============  ===========================================================  =============
CLOCK_SPEF_DIR  folder of ``CORNER.spef`` files to read                      ``build/cfe/parasitics``,
                                                                             extracted by make
CHECK_EDITS     Tcl file of database edits, sourced after the parasitics     none
==============  ===========================================================  =============

The bad cases are ``tests/cases/clock/early_macro_pin.tcl`` and
``tests/cases/clock/slow_clock_net.tcl``. The first moves
``u_sram_b0c0.u_macro/clk0`` from its leaf buffer to the net of the
``pix_clk`` port, so that the pin arrives about two nanoseconds early. The
hold line of that pin must then fail at ss and at ff. The edits are sourced
after the parasitics are read, so the pin's new connection has no extracted
wire. The second sets the root inverter of ``pix_clk`` to its smallest size,
and the transition line must fail at ss (2.63 ns on the release 1.1 layout).

.. code-block:: sh

   make clock-report
   make clock-report CHECK_EDITS=$PWD/tests/cases/clock/early_macro_pin.tcl
   make clock-report CHECK_EDITS=$PWD/tests/cases/clock/slow_clock_net.tcl

The SRAM has only a typical view, so the load of its clock pins, and with it
the arrival there, is an estimate at ss and ff. How late a macro clock may be
is left to sign-off timing. The typical corner gets no hold check. On the
release 1.1 layout with sign-off's ss parasitics, which the report then did
not read, the transition check finds 0.424 ns on six pins of the tree's
upper levels, over the 0.40 ns limit.

Clock trunk report
==================

``scripts/clock_trunk_report.tcl`` holds every clock trunk net of the routed
layout to the trunk rule and its landing at cell pins, both given in
*Floorplan and power grid*, section *Clock tree*. It reads the final database
(``6_final.odb``) in the layout tool with the slow corner's timing views,
because the trunk set comes from ``flow/clock_trunk_nets.tcl``, the same walk
that the flow uses, and that walk follows the views' combinational arcs.
``make trunk-report`` runs it and passes the landing (``TRUNK_LANDING``, in
um). The minimum width and spacing of met3 and met4 are read from the
technology in the database.

For each trunk net the report takes every wire segment, patch and via of the
net. A segment's length is its centre line and its width the narrower side of
its shape. Via pads and patches are not wire, but they count for clearance.
Met1 and met2 shapes that touch on one layer, with the vias between them,
form pieces. A piece is a landing when it touches exactly one pin, holds a
via2 up to met3 and has no more met1 and met2 wire than the landing. Every
other piece is listed as other met1 or met2 wire, with its length, place and
the reason (beyond the landing, no via to met3, joins several pins, on no
pin). A pin that no shape of the net touches makes the net unmeasured.

Clearance is the smallest edge distance, at corners the straight distance,
from any met3 or met4 shape of the net to a shape of another net on the same
layer. Other trunk nets, signal wires and their vias, supply wires and their
vias, block pins, the pins and obstructions of cells and macros, and fill
count. Shapes of the net itself do not. The net's shapes are held in a grid
of 5 um cells and searched to 2 um, so a clearance of 2 um or more prints as
``>2.00``.

``build/cfe/reports/clock_trunk.txt`` begins with a line that names the
script, then has one line per net and an indented line for each miss:

===========  ===========================================================
column       content
===========  ===========================================================
landings     pins reached by a landing
access1, 2   met1 and met2 wire in the landings
other1, 2    met1 and met2 wire outside the landings
met3, met4   wire length on each trunk layer
width3, 4    narrowest wire on each trunk layer
clear3, 4    smallest clearance on each trunk layer
===========  ===========================================================

Lengths, widths and clearances are in um, and ``-`` marks a layer without
wire. The summary line counts the nets that pass and fail and each cause. The
script exits non-zero when a net fails, when a net or pin cannot be measured,
when the walk meets a cell without a timing view, or when the technology lacks
a width or spacing.

The broken input is ``tests/cases/trunk/bad_trunk_edits.tcl``, sourced when
``CHECK_EDITS`` names it. It adds 5 um of met2 to a landing of the net after
the first cell of ``pix_clk`` and a 2 um met3 piece at the default width to
the net after the first cell of ``fab_clk``. Both nets must then fail, the
first with met2 beyond the landing and the second with met3 at 0.30 um.

.. code-block:: sh

   make trunk-report
   make trunk-report CHECK_EDITS=tests/cases/trunk/bad_trunk_edits.tcl

The report judges shapes as rectangles. It applies no parallel-run or
end-of-line spacing rule of the kit and no width to via pads, and it checks
the routed database only, not whether the rule was attached before routing.

Trunk wiring check
==================

The trunk stage keeps each drawn net's route on the net in the database.
After detailed routing, ``flow/clock_trunk_wire.tcl`` compares each trunk
net's special wiring, shape by shape, with the shapes that route gives, and
stops the flow if they differ, before it turns the wiring into routed wiring.
It then checks the whole routed layout by the router's own rules, with the
keep-outs beside the trunk removed, and writes
``build/cfe/orfs/reports/sky130hd/cfe/base/5_route_drc_trunk.rpt``.
``make trunk-wire-check`` runs the same comparison on the globally routed
database (``5_1_grt.odb``) in memory, where the routers have seen the trunk
but the stage's result is not yet written. Its broken input,
``tests/cases/trunk/moved_trunk_wire.tcl``, moves one met4 wire of the first
drawn net by a met2 pitch, and the check must stop on it.

.. code-block:: sh

   make trunk-wire-check
   make trunk-wire-check CHECK_EDITS=$PWD/tests/cases/trunk/moved_trunk_wire.tcl

Trunk parasitics check
======================

``scripts/clock_trunk_parasitics.tcl`` reads the routed database and, for
every trunk net, the routed length on each layer and its vias. It compares
the net's total resistance (the sum of its resistors) and capacitance in
each parasitics set with a band around an estimate from the technology LEF
(sheet resistance at the rule's width of 0.60 um, area and edge
capacitance, and a per-cut resistance for the vias that the LEF lacks,
``TRUNK_VIA_OHMS``). A net passes when both figures lie within a factor of
three of the estimate. The sets are the sign-off run's SPEF at each corner
(``TRUNK_SPEF_DIR``, by default ``build/signoff/cfe/parasitics``), which the
clock report reads too. A net missing from a
set, a zero figure, an unread line or a missing file fails the check. The
report ``build/cfe/reports/clock_trunk_parasitics.txt`` lists the ten longest
trunk nets with their figures in every set. ``make trunk-parasitics`` runs
it. Its broken input, ``tests/cases/trunk/spef_trunk_lost.sed``
(``TRUNK_SPEF_EDIT``), deletes the net after the first cell of ``pix_clk``
from every SPEF and sets the capacitance of the one after ``fab_clk`` to
zero.

.. code-block:: sh

   make trunk-parasitics
   make trunk-parasitics TRUNK_SPEF_EDIT=tests/cases/trunk/spef_trunk_lost.sed

The band is wide: resistance alone would not notice a lost wire on a net
where vias dominate it, and capacitance is what catches that.

Base fingerprint
================

``scripts/base_fingerprint.py`` reads the routed DEF (``build/cfe/final/cfe.def``,
the copy of ``6_final.def``) up to the end of its components and writes a
fingerprint of the base layers: the die area, the rows, and the name, master,
origin and orientation of every instance. Fill, tap, decap, antenna diode,
spare and macro cells are included, and nothing is filtered. ``make
base-fingerprint`` writes ``build/cfe/reports/base_fingerprint.txt``, and each
release commits it as ``release/base_fingerprint.txt``. Its two comment lines
name the design and the DEF and say that the script wrote the file.

==============  ================================================================
line            content
==============  ================================================================
``design``      the DEF's design name, with ``units`` and ``die`` after it
``instances``   the count of instances
``rows``        the count of rows and the sha256 of their definitions
``macros``      the count and sha256 of the instances whose origin lies in no
                row, which are the eight SRAMs
``overall``     the sha256 of everything above and every instance line
``macro``       one line for each instance outside the rows
``master``      the count of instances of each master
``row``         for each row its count of instances and the first 16 hex digits
                of the sha256 of its definition and its instances' lines, sorted
==============  ================================================================

An instance belongs to the row whose sites hold its origin. Every list is
sorted, so the same layout always gives the same bytes, whatever the order in
which the DEF lists it. For the release 1.4 layout the file holds 477,251
instances of 208 masters in 1,983 rows and eight macros in 75 KB, and it is
written in about 5 s. That file is committed as ``release/base_fingerprint.txt``.

``make base-fingerprint-check`` fingerprints the current build in the same way,
writes the result to ``build/cfe/reports/base_fingerprint_current.txt`` and
compares it with ``BASE_FINGERPRINT``. Every difference prints a ``FAIL`` line:
design, units or die, the row definitions, each row whose digest differs or
that only one side has, each master whose count differs, the instances outside
the rows (listed), and the overall digest. The target fails on any difference,
when either file is missing, and when a line of the committed file is not
understood or its counts do not add up. The row digests cannot say which
instance moved. ``BASE_REFERENCE_LAYOUT`` names a DEF of the committed layout,
which the check first holds to the committed overall digest, and then each row
that differs lists its instance lines on both sides.

=====================  =============================================  ================================
variable               meaning                                        default
=====================  =============================================  ================================
BASE_LAYOUT            routed DEF of the current build                ``build/cfe/final/cfe.def``
BASE_FINGERPRINT       committed fingerprint                          ``release/base_fingerprint.txt``
BASE_REFERENCE_LAYOUT  DEF of the committed layout, to name           none
                       instances
BASE_LAYOUT_EDIT       sed script applied to a copy of the DEF        none
=====================  =============================================  ================================

The broken input ``tests/cases/base/moved_cell.sed`` moves the pixel clock's
root inverter ``clkbuf_0_pix_clk`` to x = 0.46 um, off its row. The check must
fail on the instances outside the rows and on the overall digest. An edit that
changes nothing fails the target.

.. code-block:: sh

   make base-fingerprint
   make base-fingerprint-check
   make base-fingerprint-check BASE_LAYOUT_EDIT=tests/cases/base/moved_cell.sed

Pin table
=========

``scripts/pin_table.py`` keeps release 1.2's footprint. ``write`` reads a
routed DEF and writes ``release/pin_table.txt``: the design, the units, the
die, the core as the bounding box of the rows, each macro with its master,
origin and orientation, and each signal pin with its direction, layer and the
two corners of its one rectangle. Supply pins are left out. The table was
written once, from release 1.2's base as release 1.3's make rebuilt it at
four threads with its fingerprint equal, and its comment lines give the
sha256 of that DEF and the thread count. ``compare`` holds a layout to the
table and prints a line for each difference of units, die, core, macro or
pin, and a pin that only one side has. ``start-def`` writes the DEF that
sign-off's frozen check starts from: the die, the full rows of the core, the
macros as FIXED components and the pins, with one net on each pin.

``make pin-table`` writes the table from ``PIN_LAYOUT``, ``make
pin-table-check`` compares ``PIN_LAYOUT`` with it, and make writes
``build/cfe/frozen/start.def`` from it whenever the table changes.

``PIN_LAYOUT`` is ``build/cfe/final/cfe.def`` by default. The check fails on
any difference and on a table or DEF that it cannot read whole. On a copy of
release 1.2's DEF with ``ev_data[63]`` moved up one track (0.46 um), the
check printed that pin's two rectangles and failed (run record *Release 1.4*).

.. code-block:: sh

   make pin-table-check PIN_LAYOUT=release-1.2/cfe.def

What the checks do not cover
============================

The four-state check runs one reset of each clock domain, one commit and one
tile with ``ev_ready`` held high. Resets in mid-traffic, stalls, malformed
tiles, back-to-back tiles and every test-mode path are left to the testbench
described in *cfe verification*, which runs in two states as sign-off does.
Only the ports are checked. An unknown register that reaches no output in this
traffic goes unseen, and the RTL's ``if`` and ``case`` can turn an unknown
condition into a known branch, which is why the netlists are run too. Cell
models carry no delay, so glitches between clock edges and timing are not
seen.

The scan shift check covers shifting alone. No capture cycle is run with
``scan_en`` low, so the functional paths into the flops, the clock gates'
functional enable and the reset bypass under a changing ``pix_rst_n`` are not
exercised, and no test pattern or fault coverage is computed. The SRAMs are in
no chain. Shift timing and hold are judged by sign-off in the shift mode, not
here. This check compares lengths and membership only. Whether each chain is
whole from port to port in the layout database, and whether it ends on a
synchronizer's first stage, is held by the floorplan check.

The base fingerprint holds placement as the DEF states it. The masters' own
layout in the kit, the placement status and every wire and via are outside it.
Row digests are cut to 64 bits to keep the file small, and the overall digest
is kept whole.
