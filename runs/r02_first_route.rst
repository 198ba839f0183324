First routed layout and the tree's slew
=======================================

The RTL of commit 44b2850 (``COOC_LEVELS`` = 8) went from synthesis to GDS
with the stock clock tree built from the ``pix_clk`` pin at the north
middle, and sign-off's timing checks ran on the routed DEF
(``--only slack,electrical,clocks``).

Setup and hold passed in both modes at every corner (setup +0.725 ns, hold
+0.137 ns). Two checks failed:

- ``electrical``: 25 pins over the 0.75 ns data limit at ss, worst 0.881 ns,
  on repair buffer inputs and on the ``SCE`` pins of the clock gates, where
  ``scan_en`` fans out;
- ``clocks``: 6,209 of 10,227 register clock pins above 150 ps of slew at
  the typical corner, worst 195.8 ps. The tree builder had sized the leaves
  for the 0.40 ns clock limit of the grade, which is far looser than
  sign-off's own bar at tt.

The tree is now built with a sink slew target of 0.25 ns (0.199 ns reached
at ss, under 150 ps at tt), and repair keeps a slew margin of 40%. With both
changes all three checks passed (setup +0.683 ns, hold +0.138 ns). The
margin added about 1,700 cells (39,103 placed without taps, against 37,358
at margin 0). Insertion delay by the project's clock report rose to
3.457 ns, just under the 3.5 ns cap.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
setup slack                 +0.725 ns    +0.683 ns
hold slack                  +0.137 ns    +0.138 ns
slew misses (ss, 0.75 ns)   25           0
clock pins over 150 ps, tt  6,209        0
insertion (own report)      3.472 ns     3.457 ns
==========================  ===========  ===========
