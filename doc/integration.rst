=================
cfe integration
=================

``cfe`` is delivered to the acquisition ASIC as one hard macro of 3,103.62 x
1,944.80 um on sky130hd, with two clocks, two resets and eight SRAM macros
inside. ``make handoff`` writes its views from the routed database into
``build/cfe/handoff`` without rebuilding any stage, and then reads them back
as the chip's integrator reads them (``make handoff-check``). It fails when
an input is missing, the measured clock insertion delay included.

Views
=====

================================  ==============================================================
file                              content
================================  ==============================================================
``cfe.gds``                       layout with metal fill, pin shapes on the pin and drawing
                                  datatypes of their layer
``cfe.lef``                       abstract: signal pins on met2 to met4, supply pins on met5,
                                  an obstruction over the whole die on every layer
``cfe_ss_100C_1v60.lib``          timing view at ss, 1.60 V, 100 C, setup aging derate,
                                  parasitics ``cfe.max.spef``
``cfe_tt_025C_1v80.lib``          timing view at tt, 1.80 V, 25 C, parasitics ``cfe.nom.spef``
``cfe_ff_n40C_1v95.lib``          timing view at ff, 1.95 V, -40 C, capture clock aged for hold,
                                  parasitics ``cfe.min.spef``
``cfe.v``                         routed netlist with the scan chains stitched, without fill,
                                  tap and decap cells
``cfe.pg.v``                      the same netlist with supply pins and every physical cell,
                                  for the chip's LVS
``cfe.{min,nom,max}.spef``        parasitics extracted with the kit's minimum, nominal and
                                  maximum rules
``cfe_func_<corner>.sdc``         stand-alone constraints of the functional mode at each corner
``cfe_shift_<corner>.sdc``        stand-alone constraints of the scan shift mode at each corner
``cfe_<mode>_<corner>.timing``    worst slack through every port in the session that read the
                                  project's own constraints, for the read-back
``grade/``                        the grade set-up script and the two files that it made
``scan_chains.txt``               every chain with its clock, length and flops in shift order
``clock_insertion.txt``           measured pixel-clock and fabric-clock arrival per corner
================================  ==============================================================

Each timing view is written by the layout tool in a session that loads only
its own corner, since with several corners loaded the fast view would take
the slow corner's clock-to-output and hide hold misses at the chip level. The
view is made from the stand-alone functional constraints of its corner with
the ``set_driving_cell`` lines removed, so that the port driver is not
counted into every arc. The model writer leaves out exceptions given with
``-to`` or ``-through`` (the bounds on the synchronizer inputs), which makes
the views slightly pessimistic on those paths.

The parasitics of the views are extracted from the routed DEF with the
kit's minimum, nominal and maximum rules and its contact resistances, as
sign-off extracts its fast, typical and slow corners, so the views time the
same parasitics as sign-off.

Every arc that passes an SRAM rests on the macro's only view, typical at
25 C, timed with the grade's derate of 1.188, and is an estimate. So is every
slack figure below that an SRAM path sets. The port arcs of the views reach
no SRAM.

Pins
====

Signal pins are on met3 at the west and east edges and on met2 at the north
and south edges. The two clock pins are on met4 at the middle of the north
(``pix_clk``) and south (``fab_clk``) edges. Positions are the centres of the
pin shapes, from the abstract's origin at the die's lower left corner.

.. include:: integration_tables.inc
   :start-after: .. pin-table-start
   :end-before: .. chain-table-start

The GDS carries every pin shape on its layer's pin datatype (16) and again on
the drawing datatype (20), so that a chip wire that ends on a pin is joined to
it in the chip's layout.

Keep-outs and supplies
======================

The abstract obstructs li1 and met1 to met5 over the whole die. The chip
places nothing over the block and routes nothing across it, and every
connection is made at a pin.

The block's supply pins are the met5 straps of its grid, 72 on ``VDD`` and 72
on ``VSS``. Each is 1.6 um wide and runs east to west across the core, from x
= 4.6 um to 3,099.36 um (``VSS`` to 3,099.02 um), at a pitch of 27.2 um, with
the ``VSS`` strap 13.6 um below each ``VDD`` strap. The SRAMs take
``vccd1`` and ``vssd1`` from these nets inside the block. Because met5 is the
top metal of the kit, the chip's grid joins the straps at their west and east
ends, in line with them on met5.

The static drop is 2% per rail over the whole chip. The block's part was
measured by sign-off with every macro counted at 5 mW and each met5 strap fed
only at its two ends, 1 um inside them (``signoff/power_sources.toml``), as
the chip's grid can reach it:

.. figures of the layout of the run record "Release 1.6"

======  ==========  ============  ===================
rail    drop        of 1.80 V     left to the chip
======  ==========  ============  ===================
VDD     6.17 mV     0.343%        1.657%
VSS     6.00 mV     0.333%        1.667%
======  ==========  ============  ===================

The worst drop on ``VDD`` lies at ``u_sram_b1c2.u_macro``, in the south row
near the middle of the straps, the farthest point from both ends, and on
``VSS`` at the pixel clock's tree in the middle of the band. Fed along every
strap instead, the same grid dropped 0.047% (the layout of the run record
*First whole sign-off run*). The chip's own analysis should take in the
block's straps from the points where it joins them; what is left above is
left to the chip's grid up to those points.

Clocks and insertion delay
==========================

===========  =====  =======  =====  ===============================================
clock        edge   func     shift  target
===========  =====  =======  =====  ===============================================
``pix_clk``  north  12.5 ns  40 ns  insertion at most 3.5 ns and skew at most
                                    0.6 ns over every sink, at ss with the aging
                                    derate
``fab_clk``  south  20 ns    40 ns  no cap, a small tree of its own; while
                                    ``fab_rst_n`` is high, ``fab_clk`` may stop only
                                    while ``STATUS[16]`` reads 0
===========  =====  =======  =====  ===============================================

The two clocks are asynchronous to each other. Every crossing inside the block
is bounded by 12.5 ns, so the chip needs no exception between them for the
block's sake.

``clock_insertion.txt`` gives the minimum, mean and maximum arrival of both
clocks at every corner, over the registers alone and with the 16 macro clock
pins included. The chip's object finder, image store and event processor
should clock their port registers at the block's mean register arrival of
``pix_clk``, because the block's port budgets count from it. The tree of
release 1.6 was built anew, so its figures are not release 1.5's. The chip's
clock balance, the timing of its interfaces to the block and its scan
patterns must take release 1.6's figures and views: the insertion is 0.19 ns
longer at ss, and a block clock that moves by 0.1 ns uses up the input hold
margin, while the chains are stitched again by location, so their order and
the patterns change. Only the footprint (die, pins, pin order and supply
straps) stands as in release 1.2. The figures of the layout of the run
record *Release 1.6*, with sign-off's own parasitics, are:

.. figures of the layout of the run record "Release 1.6"

=================================================================  =================  =================
figure                                                             release 1.6        release 1.5
=================================================================  =================  =================
``pix_clk`` arrival over every sink, ss aged, routed               2.722 to 3.044 ns  2.400 to 2.852 ns
``pix_clk`` skew over every sink, ss aged, routed                  0.322 ns           0.452 ns
``pix_clk`` arrival over every sink, tt, routed                    1.414 to 1.595 ns  1.282 to 1.530 ns
``pix_clk`` arrival over every sink, ff, routed                    0.973 to 1.122 ns  0.901 to 1.074 ns
``pix_clk`` mean register arrival, ss, sign-off                    2.613 ns           2.352 ns
``pix_clk`` mean register arrival, tt, sign-off                    1.412 ns           1.295 ns
``pix_clk`` mean register arrival, ff, sign-off                    0.977 ns           0.899 ns
``fab_clk`` mean register arrival, ss, sign-off                    1.274 ns           1.266 ns
clock slew at the registers, tt, sign-off                          131.1 ps           144.0 ps
=================================================================  =================  =================

Read back with a chip clock of zero insertion, as in the frame below, the
hold check of ``of_valid`` into the block has -0.571 ns at ss, -0.285 ns at
tt and -0.280 ns at ff, since the block's registers see the clock late by
their insertion. A neighbour clocked near the block's mean arrival has that
margin back.

Releases 1.3 and 1.4
--------------------

Release 1.3 was a change in the metal and via layers of release 1.2 and was
not signed off. Release 1.4 carries its function, built through the whole
flow, on release 1.2's die, core, macro places and signal pins. Two things
differ at the ports from release 1.2:

==========================  =========================================================
item                        release 1.4
==========================  =========================================================
``ev_data[63:60]``, beat 0  clipped flag of channels 3 to 0: set when any of the
                            tile's 1,024 pixels of that channel is 4,095, masked or
                            not; zero in beats 1 to 12 (zero in every beat up to 1.2)
``ID[3:0]``                 block revision, 2 (1 for release 1.3, 0 up to 1.2); the
                            header carries the flags from revision 1 on
==========================  =========================================================

The four ``ev_data[63:60]`` outputs now switch and have port drivers like the
other outputs.

Release 1.5
-----------

Release 1.5 is a change in the metal and via layers of release 1.4. Every
cell, pin, supply strap and clock tree cell stands as in release 1.4, so the
footprint, the LEF abstract and the supply connections are the same. At the
ports, beat 0 carries the edge flags and ``ID`` reads 3:

==========================  =========================================================
item                        release 1.5
==========================  =========================================================
``ev_data[59:56]``, beat 0  edge flag of channels 3 to 0: set when a pixel of that
                            channel on row or column 0 or 31 of the tile has its
                            dilated mask bit set (zero in beat 0 up to release 1.4);
                            beats 3, 6, 9 and 12 keep ``S_hom`` in bits 59:41
``ID[3:0]``                 block revision, 3; the header carries the edge flags
                            from revision 3 on and the clipped flags from 1 on
==========================  =========================================================

Release 1.6
-----------

Release 1.6 carries release 1.5's function, built through the whole flow on
release 1.2's die, core, macro places, signal pins and supply straps. The
footprint, the pins and the supply connections are the same, but every cell
was placed and routed anew, so the clock tree, the scan chains and every
figure in this document are release 1.6's, and the chip must take its views,
chain list and patterns. At the ports three rules of *cfe interface* now hold
that release 1.5 broke, and ``ID`` reads 4:

=============================  =========================================================
item                           release 1.6
=============================  =========================================================
``ev_data``, ``is_tag``        keep their values at the third rising edge after
                               ``pix_rst_n`` asserts (release 1.5 could load a beat or
                               tag there that was never offered)
``COMMIT[1]``                  every restart commit reloads the background once, at
                               the first tile that uses a set committed with it or
                               after it (release 1.5 lost the reload for an even
                               number of restart commits between two tiles)
``of_ready``                   stays high until beat 511 is taken (release 1.5 could
                               toggle it while beat 511 was due, against an object
                               finder that presents beats on alternate cycles)
``ID[3:0]``                    block revision, 4
=============================  =========================================================

Constraints
===========

The project's constraints count every port budget from a reference register,
the register whose ``pix_clk`` or ``fab_clk`` arrival lies nearest the mean
arrival at the registers. They find that register with a helper of the
sign-off installation and take the grade's derates from the build folder, so
they do not load elsewhere. ``flow/write_constraints.tcl`` therefore reads
``constraints/cfe_func.sdc`` and ``constraints/cfe_shift.sdc`` on the routed
netlist at each corner, measures the reference register's arrivals, and runs
each file again with every constraint command writing its resolved line. The
result is plain SDC with the grade's derates of the corner written out and the
budgets as numbers:

========================  ===============================
constraint                value written
========================  ===============================
input, ``-max``           budget + late arrival
input, ``-min``           early arrival
output, ``-max``          budget - late arrival
output, ``-min``          minus the early arrival
========================  ===============================

The timer counts a budget with a reference pin from that pin's late arrival
for setup and its early arrival for hold, so the numbers give the same slack.
The first
lines of each file name the reference register, its arrivals, the parasitics
and the routed database (by the start of its SHA-256) that gave them. The
figures of the current layout:

.. include:: integration_tables.inc
   :start-after: .. reference-table-start
   :end-before: .. slack-table-start

Worst slack in ns, in the sessions that wrote the files:

.. include:: integration_tables.inc
   :start-after: .. slack-table-start
   :end-before: .. frame-table-start

The grade
=========

The long-life grade tightens the kit in every limit but one. The kit's
``max_transition`` of 0.04 ns on the SRAM's ``addr0``, ``addr1`` and
``wmask0`` pins is met by no cell, so the grade's run-time SRAM view drops it
and those pins are held to the 0.75 ns data limit instead, which sign-off
reports as a macro-pin case. ``grade/grade_setup.tcl`` makes the grade
at build time from the installed kit: it reads the default transition limit
of each corner's cell library and the SRAM's views under ``$PDK_ROOT/sky130A``,
and the width and spacing of met3 and met4 from the technology LEF of the
flow's sky130hd platform (``$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef``).
The corners are written in the script, so it needs no other file and runs
from the hand-off folder in ``tclsh``::

    PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow tclsh grade_setup.tcl OUTDIR

It writes ``grade.tcl``, which the constraints source, and
``clock_trunk.tcl``, which the layout flow sources, with the run-time copies
of the SRAM's Liberty and LEF beside them. ``grade.tcl`` takes the
corner role (slow, typical or fast) from ``SIGNOFF_ROLE``. The stand-alone
constraints already hold the factors of their corner.

=============================  ============================================================
rule                           as applied
=============================  ============================================================
setup aging at ss              late cell delays x 1.05 x 1.08 = 1.134 on data and clock,
                               SRAM late x 1.10 x 1.08 = 1.188
hold aging at ff               late cell delays on the clock x 1.05 x 1.04 = 1.092, which
                               ages the capture clock of every hold check
variation at every corner      early cell delays x 0.95, nets x 1.05 late and 0.95 early,
                               SRAM early x 0.90 and late x 1.10 where no aging applies
transition limits              0.75 ns on data nets, 0.40 ns on clock paths (the kit's
                               libraries allow 1.5 ns)
SRAM address and mask pins     the kit's 0.04 ns dropped from the run-time view, the
                               0.75 ns data limit applied instead
clock trunk rule               non-default rule ``clock_trunk``: met3 and met4 at 0.6 um
                               width and 0.6 um spacing, twice the technology LEF's 0.3 um
=============================  ============================================================

Resets
======

Each domain can be reset alone while the other runs.

==============  ==============================================  ===============================================
aspect          ``pix_rst_n``                                   ``fab_rst_n``
==============  ==============================================  ===============================================
kind            asynchronous, active low, through a two-stage   AHB-Lite bus reset, active low, released
                synchronizer and a third register inside        synchronously to ``fab_clk`` by the system, no
                                                                synchronizer inside
clock           ``pix_clk`` must run for at least four cycles   ``fab_clk`` runs at the release, which the
                while the reset is low                          system times to it; recovery and removal are
                                                                timed with the 9 ns AHB input delay
during reset    ``of_ready``, ``is_start``, ``is_valid`` and    registers at their defaults, the committed
                ``ev_valid`` low from the third rising edge     configuration too, sequence number 0
                after assertion; tile, record and image-store
                transfer in flight cut; registers untouched
after release   the pixel side requests a configuration         the slave takes a transfer at the first rising
                snapshot, and ``of_ready`` stays low until it   edge with ``fab_rst_n`` high; status fields
                has crossed, which needs ``fab_clk``; a beat    from the pixel side read zero in transfers
                offered in the first cycle is not taken         taken at the first 20 rising edges
the other side  the event processor drops a record without      tiles, records and image-store beats go on;
                ``ev_last``, the image store a cut tile         the defaults apply from the next tile whose
                                                                ``of_first`` comes after the new snapshot
==============  ==============================================  ===============================================

In test mode the synchronizer is bypassed and ``pix_rst_n`` drives the reset
pins directly.

Test
====

========  ===========  =============
mode      ``scan_en``  ``test_mode``
========  ===========  =============
func      0            0
shift     1            1
========  ===========  =============

Full scan has seven chains on ``pix_clk`` and one on ``fab_clk``, stitched by
location. The 66 unused spare flops are on no chain. In the layout of the run
record *Release 1.6*:

.. include:: integration_tables.inc
   :start-after: .. chain-table-start
   :end-before: .. reference-table-start

Both clocks run at 25 MHz in shift. ``test_mode`` stays high for the whole
test, so that the tester drives the pixel reset directly, and ``scan_en`` is
high while the chains shift. The clock gates take their test enable from
``scan_en``, so every gated register shifts. The tester has 16 ns of the
40 ns period on each side of ``scan_in`` and ``scan_out``. Only the functional
and shift modes are constrained, so a capture cycle (``scan_en`` low,
``test_mode`` high) is not timed as a mode of its own. The project's scan
shift simulation shifts a pattern through every chain of the routed netlist.

Read-back
=========

``make handoff-check`` runs five reads in ``build/cfe/handoff``:

- The GDS has the one top cell ``cfe``, and every pin of the abstract has a
  label of its own name on its own shape, on the layer's pin datatype. No
  label names anything else.
- For each corner, OpenROAD reads the technology and cell LEF of the sky130hd
  platform, the abstract, the kit's Liberty and the block's view, checks that the abstract
  and the view have the same 362 signal pins, links a chip-side frame
  (``tests/cases/handoff/cfe_wrapper.v``) and times a path into and out of the
  block on each clock.
- For each mode and corner, ``sta`` reads only the kit's Liberty files, the
  netlist, the corner's parasitics and the stand-alone SDC, with no grade
  folder and no sign-off helper. The worst setup and hold slack through each
  of the 362 ports and over the whole design (726 figures) must equal that of
  the session that read the project's constraints, within 0.5 ps.
- OpenROAD reads the technology and cell LEF of the platform, the kit's SRAM
  LEF and the kit's typical Liberty, and links ``cfe.pg.v``. Every supply pin
  must be on its net (``VPWR`` and ``VPB`` on ``VDD``, ``VGND`` and ``VNB`` on
  ``VSS``, the SRAMs' ``vccd1`` on ``VDD`` and ``vssd1`` on ``VSS``). The
  supply ports must be the abstract's ``VDD`` (power) and ``VSS`` (ground),
  both inout, and the other ports the abstract's signal pins with their
  directions. ``cfe.v`` is linked the same way in a session of its own, and
  every cell of ``cfe.pg.v`` that has a signal pin must have the same name,
  cell type and signal connections there, and the reverse. Cells without a
  signal pin (fill and tap cells) are only counted.
- The ``grade/`` folder is copied to an empty temporary folder, and
  ``grade_setup.tcl`` runs there with only ``PATH``, ``PDK_ROOT`` and
  ``FLOW_HOME`` in its environment. The ``grade.tcl`` and ``clock_trunk.tcl``
  that it writes must equal those of the hand-off byte for byte.

In the hand-off of the layout of the run record *Release 1.6* every read
passed, and all 726 figures agreed to 0.1 ps in every mode and corner. Its ss
view gave +0.487 ns of setup and its ff view +0.131 ns of hold, as sign-off
did. ``cfe.pg.v`` linked 479,246 cells with 1,821,560 supply pins, all on
their nets, and its 151,624 port and connection lines equalled those of
``cfe.v``, with 439,137 fill and tap cells besides. The pin table of the
hand-off equals release 1.2's. ``make handoff`` took 2 min 19 s at the
default eight threads. The frame's paths:

.. include:: integration_tables.inc
   :start-after: .. frame-table-start

Four bad cases show each read failing. Each variable names a sed script that
changes a copy of its file first: ``HANDOFF_LEF_EDIT`` the abstract,
``HANDOFF_SDC_EDIT`` the constraints, ``HANDOFF_PG_EDIT`` the netlist with
supplies and ``HANDOFF_GRADE_EDIT`` the grade set-up script::

    make handoff-check HANDOFF_LEF_EDIT=tests/cases/handoff/renamed_pin.sed
    make handoff-check HANDOFF_SDC_EDIT=tests/cases/handoff/late_budget.sed
    make handoff-check HANDOFF_PG_EDIT=tests/cases/handoff/spoiled_supplies.sed
    make handoff-check HANDOFF_GRADE_EDIT=tests/cases/handoff/checkout_limits.sed

The first renames ``of_valid`` in the abstract. The GDS read then finds a
label without a pin and a pin without a label, each view read finds the
pin only in the abstract, and the netlist read finds the port only in the
netlist. The second moves the object finder's input budget,
and about 115 of the 726 figures differ in every mode and corner. The third
puts ``vssd1`` of ``u_sram_b0c0.u_macro`` on ``VDD``, leaves ``VNB`` of one
antenna diode open and moves another diode to the next bit of
``ahb_hwdata``, and the netlist read reports each of the three. The fourth
makes the script read the corners from the locked limits of the checkout
again, and the run in the bare folder stops because it cannot find them.

Not read back: ``cfe.pg.v`` against the GDS in an LVS, the SPEF files in
another extractor, the antenna figures of the abstract, and the views' arcs
against flat timing of the netlist. An LVS with Magic and Netgen would take
about as long as sign-off's LVS of the block (893 s in the run record
*Release 1.2: spare cells and the clock tree balanced with the trunk
drawn*), whose extraction of the GDS in Magic alone takes about 12 minutes,
so it is left to the chip's own LVS. Sign-off's LVS compares the
block's own GDS and netlist.

After a new layout, ``make handoff`` and then ``make integration-tables``
rewrite the views and ``doc/integration_tables.inc``, which holds the pin,
chain, reference, slack and frame tables above. The figures typed into the
two tables marked with the run record come from that run and are replaced by
hand.

Changes after release
=====================

A functional change after release is made in the metal and via layers alone,
on the block's spare cells, so that the chip keeps the block's released base
masks. The block carries 66 clusters of spare cells (1,188 cells: four
buffers, gates, a scan flop, two antenna diodes and a tie cell each, named
``spare_<row>_<column>_<type>_<index>``), placed FIXED within 150 um of every
register, 200 um of every signal pin and 300 um of every point of the rows
(*Floorplan and power grid*, *Spare cells*). Their inputs are tied low by the cluster's own tie cell and their
outputs are open, so they draw only leakage, add no timing path and appear
in the hand-off netlists, the GDS and the abstract's cell count. An unused
spare flop has its clock tied low, so it is not a clock sink and stays off
the scan chains. Each release commits a fingerprint of its base layers,
``release/base_fingerprint.txt``, which ``make base-fingerprint`` writes from
the routed layout. A change's build first rebuilds the released base
database from the released sources at the fingerprint's thread count and
runs ``make base-fingerprint-check`` on it, before any edit. A difference in the die, the rows, the count of any
master, the macros or the instances of any row stops the build, so a tool
that has changed since the release, and places spare or fill cells
elsewhere, cannot pass unseen. The change is then made on the base that was
released, and its hand-off replaces only the metal and via layers.
