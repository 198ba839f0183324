Scripted clock trunk
====================

Release 1.0 left 42 of 150 trunk nets off the trunk rule, each a choice of
the detailed router at a pin (``r09_clock_trunk_rule.rst``). This fourth
attempt takes the trunk away from the routers. A stage after the tree draws
every trunk net by script, holds it as special wiring through both routers,
and turns it into routed wiring afterwards (floorplan document, Trunk
wiring). Every row below is a scratch build of the working tree on the way to
commit 5b39a36, from the release 1.0 placement and tree, at eight threads.

Runs
----

The first build with the stage drew 143 of 150 nets. The detailed router
then left 42 real violations beside thousands that paired a trunk shape with
the obstruction grown over it. Forty were contact shorts at the clock pins of
the clock gates, whose pin carries its own contacts and met1, so the stack
now lands via on that met1. One was two via3 cuts 0.13 um apart beside the
``fab_clk`` port, and one a met1 gap between the stacks of one inverter's
input and output.

The next build drew 141 nets and routed with one violation, but the
router's antenna check found 13 trunk nets over the side-area ratio on
met3, up to 5,124 against 400::

    Net: clknet_5_9_0_pix_clk
      Pin:   clkbuf_6_23_0_pix_clk/A (sky130_fd_sc_hd__clkbuf_4)
        Layer: met3
          Partial area ratio: 5123.91
          Required ratio:  400.00 (Side area) (VIOLATED)

A search path had come along the load's own line on met3 and joined the
load's short met3 to 680 um of floating met3. Paths now reach a load only on
met4, and never run on over met3 that a load's gate sees. The stack sites
were then widened: a landing may cross another cell's pin, and the stage
clears that stretch of the row by placement blockage and legalizes, which
moved the neighbours of four small inverters and buffers whose input and
output stand 0.4 um apart.

With all 150 nets drawn, the trunk report failed two nets whose driver and
load stacks shared one met1 landing, and the clock report measured a skew of
0.638 ns, over the 0.6 ns cap. The cause of the skew was the search itself:
a load's met3 to its stack was not costed, so each load took the access
column nearest the tree and ran its met3 up to the antenna bound, 140 um on
some nets. ``clknet_leaf_6_pix_clk`` had 1,113 um of met3 against 391 um in
release 1.0. Costing that met3 cut the net to 552 um of met3 and 413 um of
met4, and the total trunk from 52.3 mm to 49.9 mm. Met1 of two stacks now
keeps its spacing on one net too.

==============================================  =====  =======  ====  =======  =========  =====  ========
build                                           drawn  report   DRC   antenna  insertion  skew   overflow
==============================================  =====  =======  ====  =======  =========  =====  ========
release 1.0 signing run (router-drawn trunk)    0      42 fail  0     0        3.012      0.392  0
first build with the stage                      143    n/r      42    n/r      n/r        n/r    0
stack on pin met1, port via moved               141    n/r      1     13       n/r        n/r    0
rows cleared, loads reached on met4             150    2 fail   n/r   n/r      3.249      0.638  0
landing met3 costed, met1 apart on one net      150    0 fail   0     0        3.060      0.514  0
==============================================  =====  =======  ====  =======  =========  =====  ========

DRC counts the router's violations that involve no keep-out, read from its
report in the first two builds and from its check of the layout with the
trunk as routed wiring and the keep-outs removed in the last. Antenna is the router's count of
violated nets after routing. Insertion and skew are the clock report's, over
every ``pix_clk`` sink at ss with the aging derate, in ns.

What it leaves
--------------

The router's report of the detailed routing still counts every obstruction
band beside the trunk, a few hundred spacing entries at the band's own
minimum spacing, which the check after the turn into routed wiring does not
see. The clock tree was built on wire estimates and is not rebuilt for the
drawn trunk, so its skew rose from 0.392 ns to 0.514 ns, within the cap. The
stage takes five of the flow's seven and a half minutes, most of it the
search in Python. The trunk report's limits stay as written in the project check document:
shapes are rectangles and clearance is searched to 2 um.
