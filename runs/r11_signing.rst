Signing run
===========

``make signoff`` ran in a clean clone of commit 0aa1b9f with ``build/``
empty, at the default eight threads: synthesis to GDS, the whole sign-off
command with every group (the decks included, ``record`` compared against
``runs/signoff.csv``), then the project's scripts. It took 54 minutes 51
seconds, most of it in the DRC deck (2,925 s).

Before it
---------

A whole sign-off of a scratch build of commit 131c631 failed one group,
with every other group passing, DRC and LVS included::

    FAIL  clocks       14 of 16 items passed, 670 s
            fail slew/func/tt_025C_1v80: 181.56 ps (at most 150), u_window_c0.dout0_bank1_capture_q[9]$_DFF_P_/CLK; 312 of 9443 pins over

The 312 pins were the capture registers and macro clock pins on the leaf
buffers that the read capture adds after the tree, each a ``clkbuf_8``
driving 26 registers and a macro pin. Commit bc87188 made them ``clkbuf_16``;
a whole run with ``--record`` on a scratch build of that flow gave SIGNOFF
PASS (29 passed) and wrote ``runs/signoff.csv`` (commit 0aa1b9f).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  bench        14 of 14 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 175 s
    PASS  placement    4 of 4 items passed, 196 s
    PASS  antenna      1 of 1 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  gatesim      20 of 20 items passed, 301 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  macros       7 of 7 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 364 s
    PASS  power        4 of 4 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  electrical   19 of 19 items passed, 440 s
    PASS  corners      12 of 12 items passed, 441 s
    PASS  slack        48 of 48 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 635 s
    PASS  clocks       16 of 16 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 636 s
    PASS  sdc          23 of 23 items passed, 638 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  routing      6 of 6 items passed, 857 s
    PASS  rtl          7 of 7 items passed, 909 s
    PASS  lvs          10 of 10 items passed, 1718 s
    PASS  drc          3 of 3 items passed, 2925 s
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
    pass  ss_100C_1v60 pix_clk insertion 3.012 ns over 8608 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.392 ns (2.619 to 3.012), at most 0.6
    clock report ss_100C_1v60: 0 failed
    clock report tt_025C_1v80: 0 failed
    clock report ff_n40C_1v95: 0 failed
    clock trunk report: 150 trunk nets, 108 pass, 42 fail (no met3 or met4 2, met1 or met2 beyond the landings 24, off met1 to met4 0, narrow met3 or met4 19, clearance 7, unmeasured 0); 625 pins reached by landings, longest 0.97 um of 0.97 um
    SCAN PASS
    xcheck: all runs passed; logs in build/checks/xcheck
    check_grade: PASS

Each script also ran its bad case where it has one, and caught it (for
example ``SCAN MISS chain 3`` on the cut chain). The read-port hold check
passed on all 16 macro ports at ss and ff, worst +0.074 ns at ff
(``u_sram_b0c0.u_macro/clk0``). ``make signoff`` ends with an error, because
the trunk report fails; that row stays in ``signoff/pending``
(``r09_clock_trunk_rule.rst``).

==================================  =================  =================
figure                              ``r06`` (a98ff77)  signing run
==================================  =================  =================
setup slack, func, ss               +0.477 ns          +0.763 ns
setup slack, shift, ss              +1.048 ns          +1.606 ns
hold slack, ff                      +0.101 ns          +0.117 ns
clock latency (registers, ss)       2.580 ns           2.652 ns
clock skew (registers, ss)          0.455 ns           0.356 ns
clock slew at tt                    143 ps             141 ps
insertion, every sink, ss, routed   (2.963 est.)       3.012 ns
skew, every sink, ss, routed        (0.395 est.)       0.392 ns
read-port hold, worst               -0.306 ns          +0.074 ns
trunk nets failing the rule         174 of 194         42 of 150
global route overflow               145                0
placed cells                        37,909             37,863
cell area                           489,835 um2        494,867 um2
utilization                         47.2%              47.3%
wire length                         2,601,808 um       2,841,923 um
power                               127.45 mW          128.16 mW
IR drop, worst rail                 0.047% (along)     0.340% (ends)
router violations, DRC              0, 0               0, 0
==================================  =================  =================

The drop of ``r06`` was fed along every met5 strap; the signing run feeds
each strap at its two ends only, as the chip can.

Worst setup path (func, ss with the aging derate), through the background
unit's edge-distance adder chain::

    Startpoint: u_ingest.wr_data_q[48]$_DFF_P_
    Endpoint: u_background.edge_distance_q[38]$_DFF_P_
         37  117.3142    0.2023    0.4962    2.9346 ^ clkbuf_leaf_66_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
          1    2.7083    0.0683    0.7782    3.7257 ^ u_ingest.wr_data_q[48]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          4   60.3819    0.2738    0.4039    4.1297 ^ load_slew42925/X (sky130_fd_sc_hd__buf_4)
          1    5.5306    0.1635    0.9521    6.4362 v _38766_/COUT (sky130_fd_sc_hd__fa_1)
          1    6.0486    0.1681    1.0029    7.4391 v _38767_/COUT (sky130_fd_sc_hd__fa_1)
          1    5.6021    0.1642    0.9980    8.4371 v _38768_/COUT (sky130_fd_sc_hd__fa_1)
          1    5.6129    0.1642    0.9964    9.4335 v _38769_/COUT (sky130_fd_sc_hd__fa_1)
          8   39.0535    0.2782    1.0039   12.4323 v _38778_/COUT (sky130_fd_sc_hd__fa_2)
                                            13.4716   data arrival time
         34  115.8181    0.2000    0.4094   14.8789 ^ clkbuf_leaf_29_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
                                  -0.3750   14.5213   clock uncertainty
                                   0.1398   14.6611   clock reconvergence pessimism
                                  -0.4260   14.2351   library setup time
                                             0.7635   slack (MET)

Worst hold path (func, ff with the aged capture clock), an object finder
input into the ingest skid buffer::

    Startpoint: of_data[27] (input port clocked by pix_clk)
    Endpoint: u_ingest.skid_data_q[27]$_DFFE_PP_
         35  112.2881    0.0988    0.1573    0.9224 ^ clkbuf_leaf_34_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
                                   0.0000    0.9298 ^ input external delay
          1   83.8523    0.1272    0.1191    1.0904 ^ input261/X (sky130_fd_sc_hd__buf_6)
          2    7.9777    0.0641    0.1408    1.2312 ^ _34849_/X (sky130_fd_sc_hd__a22o_1)
                                             1.2314   data arrival time
         38  114.4563    0.1009    0.1812    1.0929 ^ clkbuf_leaf_65_pix_clk/X (sky130_fd_sc_hd__clkbuf_16)
                                   0.0500    1.1558   clock uncertainty
                                  -0.0415    1.1142   library hold time
                                             0.1171   slack (MET)

Release run
-----------

``signoff run signoff/cfe.toml --release`` on the same build, after ``make
signoff``, with its own output folder::

    PASS  lvs          10 of 10 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 3081 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed as in the signing run. ``make handoff`` then wrote
the hand-off views from this build's routed database, and ``make
handoff-check`` read them back, every read passing (726 of 726 timing
figures equal in each mode and corner).

Every SRAM path figure is an estimate, since the macro has only a typical
view.
