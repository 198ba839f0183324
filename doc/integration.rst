=================
cfe integration
=================

The block is delivered as one hard macro for the acquisition ASIC. ``make
handoff`` writes its views into ``build/cfe/handoff`` from the routed layout.

Views
=====

=============================  ==============================================
file                           content
=============================  ==============================================
``cfe.gds``                    layout with metal fill and pin shapes
``cfe.lef``                    abstract, pins on met2 to met4, supply pins on met5
``cfe_ss_100C_1v60.lib``       timing view at ss, grade derates applied
``cfe_tt_025C_1v80.lib``       timing view at tt
``cfe_ff_n40C_1v95.lib``       timing view at ff, aged capture clock for hold
``cfe.v``                      routed netlist with scan stitched
``6_final.spef``               parasitics of the routed layout
``cfe_func.sdc``               constraints of the functional mode
``cfe_shift.sdc``              constraints of the scan shift mode
``grade_setup.tcl``            the grade set-up script
``clock_arrivals.txt``         pixel-clock arrival at every sink
=============================  ==============================================

Each timing view is written in a session of its own corner, from the
functional constraints without the driving cells, so that the port driver is
not counted into the arcs. The views leave out exceptions that name inner
pins, which makes them slightly pessimistic. All three views use the
parasitics that the flow extracted at the nominal rules, so the views at ss
and ff do not carry the corner's own wire spread. Every arc that passes an
SRAM rests on the macro's typical view with the grade's derate, and is an
estimate.

Clocks and insertion delay
==========================

``pix_clk`` enters on met4 at the middle of the north edge, ``fab_clk`` at the
middle of the south edge. The measured insertion delay of ``pix_clk``, from
the port to every sink including the 16 macro clock pins, at ss with the
aging derate and placement wires, is 2.568 ns to 2.963 ns. Sign-off's figure
over the registers alone, with extracted parasitics, is a mean arrival of
2.580 ns at ss, 1.400 ns at tt and 0.971 ns at ff. ``fab_clk`` arrives at
1.109 ns at ss. The object finder and the image store should balance their
clocks to these figures.

Supplies
========

The block's supply pins are the met5 straps across the whole core, at a
pitch of 27.2 um, on the nets ``VDD`` and ``VSS``, which the macros take
as ``vccd1`` and ``vssd1``. The chip's grid must connect to them from above.
The static drop inside the block was 0.047% with the grid fed over every
met5 strap, so nearly all of the grade's 2% is left to the levels above, as
long as the straps are fed along their length.

Resets and test
===============

``pix_clk`` must run for at least four cycles while ``pix_rst_n`` is low.
``fab_rst_n`` must be released synchronously to ``fab_clk``. In test mode the
pixel reset drives the logic directly. The scan chains, their lengths and
their clocks are listed in ``build/cfe/scan_chains.txt``.
