Scripted clock trunk against the stock tree
===========================================

The plan builds the pixel clock as a scripted trunk: a root buffer at the
north middle, a centre buffer in the band and taps at the ingest, each
channel column and the east end, with the tree builder below the taps. Five
variants were built on the same placement of commit 44b2850 and measured
with the project's clock report (every ``pix_clk`` register and macro clock
pin, ss with the aging derate, placement wires).

===============================================================  ==========  =======
variant                                                          insertion   skew
===============================================================  ==========  =======
stock tree from the pin                                          3.472 ns    0.315 ns
root, centre and six taps scripted, trees below taps and gates   4.942 ns    2.394 ns
root and centre scripted, gated trees first, band from centre    4.196 ns    0.697 ns
root scripted, gated trees first                                 3.919 ns    0.683 ns
root scripted and kept, builder from the port                    3.559 ns    0.530 ns
===============================================================  ==========  =======

The tree builder does not balance the scripted taps against one another nor
the gated branches against the free ones, so every scripted variant broke
the 3.5 ns insertion cap or the 0.6 ns skew cap. The stock tree from the pin
at the north middle is kept. It runs its upper levels down the middle gap
into the band much as the plan's trunk does, and every clock net that drives
a clock buffer or gate gets the grade's double-width, double-spacing rule on
met3 and met4.

Left open: the scripted trunk of the plan, and the strict trunk rule (see
``r04_levels_six.rst``).
