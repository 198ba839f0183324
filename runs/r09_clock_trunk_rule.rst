Clock trunk rule on the routed layout
=====================================

The architecture's exit criterion 2, as amended by A-2 and A-3, holds every
trunk net (every net of either tree but those whose loads are all register
or macro clock pins) to met3 and met4 at twice the minimum width and
spacing, with met1 and met2 only as the landing of each cell pin, at most
0.97 um (floorplan document, Landing at a cell pin). The trunk report
measures it on the routed layout. Each row below is a scratch build of the
working tree at the stated step, but the last, which is the signing run.

Causes on the layout of ``r04_levels_six.rst``
----------------------------------------------

The rule was put on the trunk nets after the tree, and the routers were free
to use any layer for them. 174 of 194 trunk nets failed:

- 70 had no met3 or met4 wire at all. 32 of them join a clock gate to the
  inverter beside it (1.5 to 12 um), 17 join a leaf buffer to a clock gate,
  21 join two tree buffers. 49 never got a met3 or met4 guide, since both
  ends lay in one routing cell, and the others had one but were routed on
  met2 anyway.
- 303 pin landings on 96 nets were longer than 0.97 um (1.05 to 173 um,
  median 2.06 um), and 101 pieces of met1 or met2 joined several pins.
- 37 met3 pieces on 26 nets were 0.30 um wide, 36 of them at a via2.
- 9 nets came within 0.42 to 0.52 um of another net on met3.

Attempts
--------

1. Layers held by the router. The rule goes on the connectivity set right
   before global routing, after the last change to the trees, and the
   routers keep those nets to met3 and met4 but for the ways into pins and
   route them before the other nets. Nets without met3 or met4 fell from 70
   to 7, landings beyond 0.97 um from 96 nets to 46.
2. The tree's structure. The macro capture registers and clock pins share
   leaf buffers beside the macros, the clock pins are as wide as the rule,
   the tree builder may copy clock gates so that a gate drives its own
   registers, and its skew is bounded at 0.3 ns. The gate-to-inverter nets
   and most single-cell nets went away, and the set fell to 150 nets.
3. Router options. Routing without timing, so that the first nets keep to
   their guides and shun neighbours, and letting wires leave the tracks,
   were each tried on the same placement.

==============================================  =====  ====  =======  =======  ======  ==========
build                                           nets   fail  no met3  landing  narrow  clearance
==============================================  =====  ====  =======  =======  ======  ==========
``r04`` layout, rule after the tree             194    174   70       172      26      9
1: layers held, trunk nets first                194    64    7        46       24      4
2: capture leaves (density 0.50)                143    32    0        25       11      8
2: with the bus blockage and wide clock pins    180    52    1        36       16      6
3: as above, routed without timing              180    52    1        35       16      9
3: as above, wires off the tracks               180    49    1        31       16      8
2: gate copies, skew bound, density 0.40        150    43    2        25       20      7
signing run (commit 0aa1b9f)                    150    42    2        24       19      7
==============================================  =====  ====  =======  =======  ======  ==========

A net can fail for several reasons, so the columns do not add up. Neither
router option was kept, since neither removed a class of failure.

What limits it
--------------

The remaining failures are choices of the detailed router that no setting
of it reaches:

- Near a pin it narrows a trunk to the default width for 0.08 to 1.84 um
  before the via that lands on the pin (19 nets in the signing run), as a
  router tapers a wide rule into pin access::

      met3 0.30 um wide over 1.15 um at (1470.70 1311.91)-(1472.15 1312.21)

- Where the nearest met3 track to a pin is taken by the 0.60 um spacing of
  another wide wire, via2 lands one or two tracks away and the met2 landing
  becomes 1.19, 1.53 or 1.87 um, with some met1 at a few pins (24 nets).
- A few wide wires and their via pads pass 0.42 to 0.56 um from another net
  or a supply via (7 nets).

Routing the trunk nets by script before the signals, with a via stack at each
pin and wide met3 and met4 between them held as fixed wiring, would remove
all three, but it needs its own checks against every rule of the kit and a
way to keep the router off those wires while it routes the rest. It was not
attempted. The row stays in the open items with the figure of the signing
run.
