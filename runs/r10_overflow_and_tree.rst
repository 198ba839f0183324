Global route overflow and the clock tree
========================================

The layout of ``r04_levels_six.rst`` went into detailed routing with 145
tracks of global-route overflow on 128 edges. The worst area was the south
end of the middle gap (1573 to 1601 um, 580 to 607 um), where the bus pins
enter and the bus registers were packed, and horizontal edges along the
band, which the long ``dout`` wires of the macros crossed to reach capture
registers in the middle of the die. Usage over the whole die was 17.6%.

The fixes, each judged at global routing, and what they did to the clock
tree, which moved with every placement:

===========================================  ===========  ============  ==========
scratch build                                overflow     insertion ss  skew ss
===========================================  ===========  ============  ==========
``r04`` layout                               145 on 128   (2.963 est.)  (0.395)
capture boxes beside the macros              21 on 21     2.756         0.410
+ partial blockage at the bus pins           3 on 3       3.749         0.533
+ placement density 0.45                     0            4.179         0.478
+ tree skew bound 0.3 ns                     1 on 1       3.751         0.676
density 0.40, skew bound                     0            3.442         0.627
+ gate copies, macro pins on capture leaves  0            2.995         0.339
+ pins and registers on a shared leaf net    1 on 1       3.323         0.708
+ own leaf buffer per port, met2 at 0.30     0            3.031         0.374
===========================================  ===========  ============  ==========

Insertion and skew are the clock report's figures over every pixel-clock
sink at ss with the aging derate, routed and extracted (the first row's are
from placement wires).

Overflow. Capturing the read data beside the macros took the ``dout`` wires
off the band. A partial blockage of 30% over the mouth of the bus pins in
global placement spread the bus registers. The rest came from clusters that
global placement packed to the target density of 0.50, while the cells fill
about a seventh of the rows; at 0.40 no edge was short. The reserve on met2
for pin access went from 0.35 to 0.30 of its tracks, since the last builds at
0.40 still left one edge a track short where the record unit's wide words
cross the band (1911 to 1918 um, 1235 to 1242 um), and the router needs no
more, with no violation left after detailed routing.

Tree. Each placement gave the tree builder a different latest branch, always
a gated one, and it delayed the whole tree to it: unbounded, the register
arrivals rose to 3.7 to 3.9 ns at density 0.45 against 2.4 to 2.8 ns before.
A skew bound of 0.3 ns and copies of the clock gates, so that a gate copy
drives a cluster of its registers and is the last buffer level, held the
tree's own latency at 2.34 to 2.53 ns by its estimate. Delay cells on the macro
clock pins for the read-port hold check pushed those pins up to 0.7 ns past
the registers; putting each port's pin and capture registers on a leaf of
their own removed the need for them. A first try that moved them onto an
existing leaf net overloaded a ``clkbuf_2`` with 27 loads, which made those
registers the latest sinks.
