Signing run of release 1.1
==========================

``make signoff`` ran in a clean clone of commit 856d282 with ``build/``
empty, at the default eight threads: synthesis to GDS with the scripted
trunk stage, the whole sign-off command with every group (the decks
included, ``record`` compared against ``runs/signoff.csv``), then every
project script. It took 56 minutes 9 seconds and exited 0.

Before it
---------

A first signing run, of commit 5b39a36, gave SIGNOFF PASS (30 checks), and
every project script passed but the trunk parasitics check::

    ss_100C_1v60: 124 of 150 trunk nets pass, R 1.02 to 3.55 times wire and vias, C 0.61 to 3.94 times the estimate
    FAIL  trunk parasitics: 26 of 150 trunk nets fail (R out of band 7, C out of band 21 over 4 parasitics sets), 0 file faults, 0 set-up faults

Read with sign-off's ss parasitics, the clock report then gave a
``pix_clk`` insertion of 3.787 ns and a skew of 0.716 ns, both over their
caps, against 3.060 ns and 0.514 ns with its own nominal extraction. The
trunk had been turned into routed wiring one 0.46 um grid step per segment,
and sign-off's extraction charged the end extensions of every segment as
wire. Commit 856d282 writes each straight run as one segment; the geometry
is unchanged. The release run that had started on 5b39a36 was stopped.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 196 s
    PASS  crossings    7 of 7 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  placement    4 of 4 items passed, 270 s
    PASS  macros       7 of 7 items passed, 280 s
    PASS  gatesim      20 of 20 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 368 s
    PASS  electrical   19 of 19 items passed, 368 s
    PASS  corners      12 of 12 items passed, 381 s
    PASS  slack        48 of 48 items passed, 385 s
    PASS  power        4 of 4 items passed, 465 s
    PASS  constrained  19 of 19 items passed, 607 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  clocks       16 of 16 items passed, 608 s
    PASS  sdc          23 of 23 items passed, 611 s
    PASS  routing      6 of 6 items passed, 751 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  rtl          7 of 7 items passed, 902 s
    PASS  lvs          10 of 10 items passed, 1719 s
    PASS  drc          3 of 3 items passed, 2771 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not applicable: ``frozen`` and ``rebuilt`` (no ECO and no rebuilt view),
``levels`` (one flat level) and ``faults`` (no ``[[fault]]`` is defined).
The RTL equivalence rests on 20,000 random cycles for 98 of 28,973 compare
points, all in the co-occurrence contrast terms, as sign-off notes.

The project's scripts
---------------------

::

    floorplan check: 0 failed
    pass  ss_100C_1v60 pix_clk insertion 3.060 ns over 8608 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.514 ns (2.547 to 3.060), at most 0.6
    clock report ss_100C_1v60: 0 failed
    clock report tt_025C_1v80: 0 failed
    clock report ff_n40C_1v95: 0 failed
    clock trunk report: 150 trunk nets, 150 pass, 0 fail (no met3 or met4 0, met1 or met2 beyond the landings 0, off met1 to met4 0, narrow met3 or met4 0, clearance 0, unmeasured 0); 661 pins reached by landings, longest 0.92 um of 0.97 um
    ss_100C_1v60: 150 of 150 trunk nets pass, R 1.02 to 2.35 times wire and vias, C 0.61 to 2.38 times the estimate
    tt_025C_1v80: 150 of 150 trunk nets pass, R 1.01 to 1.81 times wire and vias, C 0.59 to 2.16 times the estimate
    ff_n40C_1v95: 150 of 150 trunk nets pass, R 1.01 to 1.43 times wire and vias, C 0.54 to 1.98 times the estimate
    clock_report: 150 of 150 trunk nets pass, R 0.68 to 1.01 times wire and vias, C 0.99 to 2.29 times the estimate
    pass  trunk parasitics: 150 trunk nets with R and C within the band in ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, clock_report
    SCAN PASS
    xcheck: all runs passed; logs in build/checks/xcheck
    check_grade: PASS

The read-port hold check passed on all 16 macro ports at ss and ff, worst
+0.320 ns at ss (``u_sram_b0c3.u_macro/clk1``) and +0.075 ns at ff
(``u_sram_b0c0.u_macro/clk0``). The clock report read again with sign-off's
ss parasitics in place of its own nominal extraction gave an insertion of
3.083 ns and a skew of 0.555 ns (2.528 to 3.083 ns), within the caps.

The layout flow logged, for the trunk: 150 of 150 nets drawn after three
rounds (one cell shifted by 1.84 um, three stretches of a row cleared),
150 kept as drawn through both routers, 0 routing violations in the router's
check of the layout with the trunk as routed wiring, global routing without
overflow, and no antenna violation on any net after routing. The smallest
clearance of a trunk net on met3 or met4 is 0.60 um.

The ten longest trunk nets in the parasitics report (length in um, R in ohm,
C in fF)::

    net                            length     R ss     C ss     R tt     C tt     R ff     C ff  R clock  C clock
    clknet_5_1_0_pix_clk           1268.8   367.86   187.63   289.75   175.31   233.82   163.14   162.06   195.11
    clknet_2_0_0_pix_clk           1202.3   419.56   212.31   345.04   193.63   291.68   175.34   209.35   215.09
    clknet_0_pix_clk               1153.8   309.76   182.75   238.84   170.61   188.06   155.33   133.58   190.47
    clknet_6_6__f_pix_clk          1119.6   375.44   165.13   306.22   151.61   256.65   140.99   184.26   160.26
    clknet_6_8__f_pix_clk          1103.8   410.43   204.21   341.96   195.15   292.93   179.69   217.47   186.63
    clknet_5_12__f_pix_clk         1022.5   359.70   151.02   296.44   138.26   251.13   128.84   176.75   149.94
    clknet_2_1_0_pix_clk            983.2   445.24   180.76   383.87   164.78   339.93   150.12   244.47   178.08
    clknet_6_14__f_pix_clk          978.8   346.15   149.94   285.57   140.36   242.18   130.79   172.62   160.77
    clknet_5_3_0_pix_clk            977.3   296.62   154.45   236.42   143.83   193.32   131.86   136.77   156.64
    clknet_5_9_0_pix_clk            971.1   302.28   120.44   242.39   111.41   199.50   103.28   137.00   135.22

==================================  =================  =================
figure                              release 1.0        release 1.1
==================================  =================  =================
setup slack, func, ss               +0.763 ns          +0.736 ns
setup slack, shift, ss              +1.606 ns          +1.803 ns
hold slack, ff                      +0.117 ns          +0.122 ns
clock latency (registers, ss)       2.652 ns           2.662 ns
clock skew (registers, ss)          0.356 ns           0.511 ns
clock slew at tt                    141 ps             147 ps
insertion, every sink, ss, routed   3.012 ns           3.060 ns
skew, every sink, ss, routed        0.392 ns           0.514 ns
read-port hold, worst (ff)          +0.074 ns          +0.075 ns
trunk nets failing the rule         42 of 150          0 of 150
global route overflow               0                  0
placed cells                        37,863             37,684
cell area                           494,867 um2        495,379 um2
utilization                         47.3%              47.3%
wire length                         2,841,923 um       2,843,577 um
power                               128.16 mW          128.28 mW
IR drop, worst rail (strap ends)    0.340%             0.340%
router violations, DRC              0, 0               0, 0
==================================  =================  =================

Clock latency, skew and slew in the first rows are sign-off's; insertion and
skew over every sink are the clock report's, with its nominal extraction.
The skew rose because the tree was balanced on wire estimates and the drawn
trunk was not balanced again.

Worst setup path (func, ss with the aging derate), the background unit's
edge-distance adder chain as in release 1.0::

    Startpoint: u_ingest.wr_data_q[32]$_DFF_P_
    Endpoint: u_background.edge_distance_q[25]$_DFF_P_
         37  117.2921    0.2023    0.4941    2.9495 ^ clkbuf_leaf_66_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
          1    5.4630    0.1044    0.8139    3.7786 ^ u_ingest.wr_data_q[32]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          1    5.5871    0.1638    1.0186    5.6920 v _38699_/COUT (sky130_fd_sc_hd__fa_1)
          1    3.1790    0.1370    0.9020   12.0767 v _38715_/COUT (sky130_fd_sc_hd__fa_1)
          1    2.5630    0.1616    0.2133   13.6118 ^ _38720_/Y (sky130_fd_sc_hd__a21oi_1)
                                            13.6119   data arrival time
         37  115.4667    0.1994    0.4061   14.8388 ^ clkbuf_leaf_28_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
                                  -0.3750   14.4721   clock uncertainty
                                   0.1416   14.6137   clock reconvergence pessimism
                                  -0.2660   14.3476   library setup time
                                             0.7358   slack (MET)

Worst hold path (func, ff with the aged capture clock), between two
background registers on different leaves::

    Startpoint: u_background.sum_q[25]$_DFF_P_
    Endpoint: u_background.threshold_q[20]$_DFF_P_
         37  114.9666    0.1007    0.1581    0.8923 ^ clkbuf_leaf_28_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
          2    6.6298    0.0546    0.2121    1.1119 ^ u_background.sum_q[25]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          1    3.7864    0.0241    0.0692    1.1812 ^ _40774_/X (sky130_fd_sc_hd__or2_2)
                                             1.1813   data arrival time
         41  120.3379    0.1047    0.1843    1.0835 ^ clkbuf_leaf_80_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
                                   0.0500    1.1389   clock uncertainty
                                  -0.0416    1.0973   clock reconvergence pessimism
                                  -0.0374    1.0598   library hold time
                                             0.1215   slack (MET)

Release run
-----------

``signoff run signoff/cfe.toml --release`` on the same build, after ``make
signoff``, with its own output folder, took 39 minutes::

    PASS  lvs          10 of 10 items passed, 1394 s
    PASS  drc          3 of 3 items passed, 2344 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed as in the signing run. ``make handoff`` then wrote
the hand-off views from this build's routed database. Its read-back first
gave no verdict for the grade set-up, because the check script had lost its
executable bit in the repository; with that restored (commit 5453845) ``make
handoff`` ran again and ``make handoff-check`` passed every read: the grade
set-up in a bare folder, the GDS labels, the three timing views, 726 of 726
figures in each of the six constraint sets, and ``cfe.pg.v`` (476,138 cells,
1,809,128 supply pins on their nets, 146,046 connection lines as in
``cfe.v``). Its two new bad cases each failed it once on this hand-off.

Every SRAM path figure is an estimate, since the macro has only a typical
view.
