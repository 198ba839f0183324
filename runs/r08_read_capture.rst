Read-port hold at the macro clock
=================================

The specification's read-port hold check (amendment A-1) failed on the
layout of ``r04_levels_six.rst``, measured by the new clock report on the
routed layout with extracted parasitics: 6 of 16 macro clock pins at ss and
8 of 16 at ff, worst -0.306 ns (``u_sram_b1c2.u_macro/clk0``, ss) and
-0.166 ns (ff). The capture registers stood 500 to 1,500 um from their macro,
spread over 10 to 18 leaf nets, and shared only the first levels of the tree
with the macro's clock pin. The early and late derates then act on about
2.4 ns of clock path each, which costs about 0.4 ns at ss::

    FAIL  -0.2996  2.1828   0.2628   2.9744   0.0920   -0.1873  0.0500   u_sram_b0c1.u_macro/clk0  u_window_c1.dout0_bank0_capture_q[4]
          figure   macro    dout_d   register credit   hold     uncert

Two fixes were tried.

A sized delay cell at the driving end of each early pin
(``flow/macro_clock.tcl`` after the tree, choosing from ``clkbuf_1``,
``dlymetal6s4s_1`` and ``clkdlybuf4s50_2`` by the shortfall at both corners).
The placement estimate of the figure differed from the routed one by up to
0.6 ns from pin to pin, because the clock and ``dout`` wires grow on
routing, so a margin that covers every pin would delay some pins by 0.5 ns
and break the 0.6 ns skew cap over all sinks.

The capture registers of each port in a box beside its clock pin
(``flow/capture_regions.tcl``, 80 x 30 um, 8 um clear of the macro). The
tree then clusters each clock pin with its capture registers, the common
path reaches the last buffer levels, and the figure no longer depends on how
the long wires route. The delay stage stays after the tree, with a margin
of 0.05 ns on its estimate, for what is left.

A scratch build of the working tree with both (placement density 0.50, no
other change) gave at the routed layout:

==============================  ==================  ==================
figure                          ``r04`` layout      capture boxes
==============================  ==================  ==================
read-port hold, worst at ss     -0.306 ns           +0.084 ns
read-port hold, worst at ff     -0.166 ns           +0.030 ns
pins failing (ss / ff)          6 / 8 of 16         0 / 0 of 16
delay cells on macro pins       none                5
pix_clk insertion, skew (ss)    3.018, 0.524 ns     2.756, 0.410 ns
placed setup, worst (est.)      +0.354 ns           +0.425 ns
wire length (HPWL)              2,288,758 um        2,366,436 um
worst ``dout`` net              21.1 fF             9.8 fF
==============================  ==================  ==================

The margin at ff is small, because the last clock net and the ``dout`` net
are both short, so the figure is close to what the leaf skew, the register's
hold time and the 0.05 ns uncertainty leave. The figures of the signing
layout are in its run record.
