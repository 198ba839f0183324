Placement by data flow
======================

The layout of ``r04_levels_six.rst`` places the logic as one cluster near the
middle of the band, and the band's west and east thirds hold little but
wires. This run tried the placement of the plan's region table at global
placement: each channel's window, accumulator and co-occurrence logic under
its macro column, ingest and background with channel 0 at the west end,
records and image-store beats with channel 3 at the east end, and the bus
registers at the south end of the middle gap. Regions must not overlap, so
units that share an end share its region.

Flat synthesis leaves only the registers with their unit's name. Each other
cell took the unit of most of its neighbours, growing out from the registers
one net at a time and ignoring nets of more than 16 pins, which left 289
cells without a unit. The regions were inclusive, 20 um inside the band,
and were set before the first global placement so that the scan chains are
stitched on the region placement. The script was
``flow/unit_regions.tcl`` in a scratch copy; it is not kept.

A first try with one region per unit failed in detailed placement (16,332
cells without a site), since the three channel regions of a column had the
same box. The second try, with one region per column, placed and legalized.

==============================  ======================  ===================
figure at detailed placement    free placement          regions
==============================  ======================  ===================
pix_clk WNS (est.)              0.000 (+0.354 worst)    -6.122 ns
pix_clk failing endpoints       0                       70
fab_clk WNS (est.)              0.000                   0.000
half-cycle read slack, worst    2.499 ns                2.385 ns
worst dout net                  21.1 fF                 194.2 fF
wire length (HPWL)              2,288,758 um            3,565,784 um
placed cells without taps       35,528                  36,753
==============================  ======================  ===================

The worst path starts at ``u_pass_ctrl.pass_cfg_q`` in the middle of the die
and runs through the co-occurrence quantizer's adder chain into
``u_cooc_c3.level_q`` at the east end. The channels share configuration,
pass control and pixel beats from units that can stand at one place only,
and flat synthesis has merged equal logic across channels, so pulling the
channels 2.3 mm apart stretches every shared net. Wire length rose by 56%,
and one ``dout`` net was left unbuffered at 194 fF. The attempt was not
taken further than placement, and the free placement stays.
