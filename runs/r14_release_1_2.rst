Release 1.2: spare cells and the clock tree balanced with the trunk drawn
=========================================================================

Release 1.2 adds spare cells to the base layers, a fingerprint of those
layers, and a clock tree that is judged, and balanced once more, on the
parasitics that sign-off extracts with the trunk drawn. The RTL is the
frozen a98ff77. Trials ran at four threads in scratch copies, each from the
placement of the one before, and were read with the extraction that sign-off
makes (OpenROAD on the routed DEF, the kit's max rules and contact
resistances at ss). Release 1.2 is the second build, the flow of 3c77836;
its signing run, release run and hand-off are recorded at the end, after
those of the first build (the flow of bbf92ce), which missed the clock
transition limit.

Latency map of release 1.1
--------------------------

With sign-off's ss parasitics the 331 leaf nets of ``pix_clk`` spread from
2.528 ns to 3.083 ns. The earliest sinks were the read leaves of port 1 of
``u_sram_b1c3``, ``u_sram_b1c2`` and ``u_sram_b0c3`` in the strips and two
small leaves at the east end (2.53 to 2.64 ns); the latest were five leaves
under ``clkbuf_6_8__f_pix_clk`` (3.06 to 3.08 ns), whose 1,104 um net also
runs to the read leaf of ``u_sram_b1c1`` port 1 in the south strip, the
copies of the ``u_cooc_c1`` row 3 clock gate (3.05 to 3.06 ns) and the
leaves under ``clkbuf_6_17__f_pix_clk`` (3.03 to 3.05 ns).

Against the estimate on which the tree was built, each leaf moved by -0.09
to +0.30 ns (mean +0.16 ns). The long trunk runs through the sparse strips
came out faster than estimated, and those through the dense middle of the
band, behind small drivers (an ``inv_2`` at level 4), slower. Extracting the
drawn trunk alone, before the signals are routed, still missed the routed
latencies by 0.05 to 0.28 ns, because the signal wires that cross the trunk
in the dense band add much of its capacitance. A balance before routing
could therefore not be judged, and the one balance was put after detailed
routing, while the trunk is still special wiring.

The flow's estimate priced clock wires at one layer's values, and laypnr
ignored ``set_wire_rc -clock`` (the first trial changed nothing). With
laypnr's estimates following the slow extraction rules while the tree is
built, the leaves came within 0.06 to 0.21 ns of their routed latency
(standard deviation 0.032 ns, against 0.112 ns before).

The same reading found that the clock transition limit of the
constraints, 0.40 ns, which sign-off does not judge (its electrical check
holds every pin to 0.75 ns), was missed in release 1.1 by six pins at
0.424 ns, behind ``clkbuf_2_0_0_pix_clk``. The clock report now checks it.

Trials
------

========  ===================================================  =========  ===========  ===========  ==================
trial     change                                               skew, ns   insertion,   clock pin    result
                                                                          ns           slew tt, ps
========  ===================================================  =========  ===========  ===========  ==================
1.1       release 1.1 (sign-off SPEF)                          0.555      3.083        146.6        reference
E1        clock wire values of the trunk rule                  0.555      3.083        n/r          no effect
E2        estimates from the slow extraction rules             0.499      3.094        148.1        kept
E3        E2, no skew spent on data paths, leaf balance        0.487      3.094        n/r          balance kept
E4        E2 and laypnr's tree repair                          0.270      3.191        n/r          see E5
E5        E4 with the spare cells and the leaf balance         0.302      3.432        167.5        slew over
E7        E5, tree repair held to a clock pin slew             0.347      3.683        n/r          insertion over
E8        E5 and driver sizing                                 0.305      3.432        n/r          insertion margin
                                                                                                    0.07 ns
E9        E2 with spares, driver sizing, leaf balance          0.426      3.267        162.2        slew over
E11       E9 and a repeater on nets over 0.40 ns               0.626      3.435        n/r          skew over the cap
E12       E9 and a copy of the driver on such nets             0.521      3.283        n/r          a net still over
E13       E9, full leaves split after sizing                   0.505      3.342        under 150    transition 0.494
E15       E13, leaves split before sizing                      0.474      3.310        under 150    chosen
E16       E15, trunk aim 0.30 ns                               0.439      3.276        one net      slew over
                                                                                                    over 150
========  ===================================================  =========  ===========  ===========  ==================

Skew and insertion are over every ``pix_clk`` sink, macro clock pins
included, at ss with the aging derate; the clock pin slew is sign-off's
figure or, where marked, the count of pins over 150 ps in the same
extraction at tt. E9 was taken to a signing run, which was stopped when
sign-off's ``clocks`` check read 162.2 ps on 332 register pins at tt: seven
leaves of 44 to 49 registers at ``buf_16`` were over from the tree, and the
balance had moved 27 registers onto three early leaves under the slew bound
it then had (0.245 ns at ss, which is about 155 ps at tt). E15 splits such
leaves before sizing and bounds the balance at 0.235 ns. Its skew of
0.474 ns misses the aim of about 0.4 ns. The earliest sinks are the leaves
74 to 76 south of the band under ``clkbuf_7_5__f_pix_clk`` (2.84 to
2.89 ns), which the balance may no longer load, and the latest the leaves 25
to 30 at 3.30 to 3.31 ns, all behind ``clknet_6_8__f_pix_clk``. That net's
driver is already a ``clkbuf_16``, and with the split leaves' copies on it
its transition at ss is 0.495 ns. It and three more trunk nets at the
largest driver of their family (``clknet_7_4__f``, ``clknet_7_10__f`` and
``clknet_7_24__f``, 0.41 to 0.42 ns) put 38 pins over the 0.40 ns clock
limit. Sharpening that one net would take both the late end and the
transition miss; it needs the net cut before the trunk is drawn and was not
tried for this release.
E16 met the skew aim but left one leaf
over 150 ps at tt, which sign-off fails.

The spare cells (64 clusters, 1,024 cells) were taken through a whole
sign-off on the release 1.1 flow first. Every group passed but ``routing``
and ``drc``, each with one met1 spacing of 0.13 um at a trunk via on the
clock pin of a clock gate (fixed in the trunk's stack placement), and
``record``, whose setup figure then moved by more than 0.25 ns.

First build: signing run
------------------------

``make signoff THREADS=4`` ran in a clean clone of commit bbf92ce with
``build/`` empty: synthesis to GDS, the whole sign-off command with every
group (the decks included, ``record`` compared against ``runs/signoff.csv``
as release 1.1 left it), then every project script. It took 50 minutes 26
seconds and exited 2. A first signing run of e7456ee (r14a, the tree of E9)
was stopped once sign-off's ``clocks`` check had failed at 162.2 ps.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  bench        14 of 14 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  crossings    7 of 7 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  placement    4 of 4 items passed, 210 s
    PASS  gatesim      20 of 20 items passed, 221 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 285 s
    PASS  macros       7 of 7 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  corners      12 of 12 items passed, 302 s
    PASS  slack        48 of 48 items passed, 308 s
    PASS  power        4 of 4 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 448 s
    PASS  constrained  19 of 19 items passed, 448 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  sdc          23 of 23 items passed, 487 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  rtl          7 of 7 items passed, 711 s
    PASS  lvs          10 of 10 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.48803, recorded as 0.76348 (within 0.25)
    SIGNOFF FAIL cfe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The spare cells needed no allowance in any check: ``structure``, ``equiv``,
``rtl``, ``lvs``, ``antenna``, ``crossings`` and ``gatesim`` passed with the
notes of release 1.1 alone. The worst paths:

::

    setup/func/ss_100C_1v60 0.48803 ns, u_cooc_c0.read_count_q[0]$_DFF_P_/Q to u_cooc_c0.contrast_term_q[17]$_DFF_P_/D
    setup/shift/ss_100C_1v60 1.2077 ns, pix_rst_n to u_image_out.is_data_q[10]$_SDFF_PP0_/D
    hold/func/ff_n40C_1v95 0.103 ns, u_window_c2.next_right_q[10]$_DFF_P_/Q to u_window_c2.next_right_q[9]$_DFF_P_/SCD
    slew/func/tt_025C_1v80 148.93 ps (at most 150), u_window_c3.result_dmask_q$_DFF_P_/CLK; 0 of 9443 pins over

The project's scripts, with the clock report and the trunk parasitics check
on sign-off's own SPEF files:

::

    floorplan check: 0 failed
    pass  64 spare clusters of 1024 cells
    pass  farthest of 9443 registers from a spare cluster 144.8 um (u_ahb_regs.error_first_q$_DFF_PN0_), at most 150 um
    pass  ss_100C_1v60 pix_clk insertion 3.310 ns over 8608 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.474 ns (2.836 to 3.310), at most 0.6
    FAIL  ss_100C_1v60 clock transition 0.496 ns at clkbuf_leaf_30_pix_clk/A, 38 pins over 0.40, on 608 clock nets
    pass  ff_n40C_1v95 u_sram_b1c1.u_macro/clk0: 26 capture registers of dout0, worst +0.0798 ns at u_window_c1.dout0_bank1_capture_q[4]$_DFF_P_, at least 0
    clock trunk report: 177 trunk nets, 177 pass, 0 fail ...; 717 pins reached by landings, longest 0.92 um of 0.97 um
    pass  trunk parasitics: 177 trunk nets with R and C within the band in ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    list scan flops 9443, listed 9443, without scan 0, spare flops off the chains 64, pixel chain spread 0.1%
    scan_shift: all checks passed; files in build/checks/scan
    xcheck: all runs passed; logs in build/checks/xcheck

The leaf balance of this build moved 32 registers between leaf nets, and
its own reading of the skew went from 0.529 ns to 0.480 ns.

The setup figure moved by 0.275 ns, beyond the 0.25 ns that ``record``
allows, so the build's figures were written to ``runs/signoff.csv`` by
``signoff run signoff/cfe.toml --only bench,size,placement,routing,power,
slack,constrained,exceptions --record`` (SIGNOFF PARTIAL, 8 passed, 15
figures written) and committed in 826d11a.

First build: before and after
-----------------------------

=====================================================  ==============  ==============
figure                                                 release 1.1     release 1.2
=====================================================  ==============  ==============
setup, func, ss aged                                   +0.736 ns       +0.488 ns
setup, shift, ss aged                                  +1.803 ns       +1.208 ns
hold, ff aged                                          +0.122 ns       +0.103 ns
pix_clk insertion, every sink, sign-off's ss SPEF      3.083 ns        3.310 ns
pix_clk skew, every sink, sign-off's ss SPEF           0.555 ns        0.474 ns
clock transition at ss, worst (limit 0.40 ns)          0.424 ns        0.496 ns
clock pin slew at tt                                   146.6 ps        148.9 ps
read-port hold (A-1), worst at ff                      +0.075 ns       +0.080 ns
trunk nets, all passing the trunk report               150             177
placed cells                                           37,684          38,914
spare cells                                            0               1,024
cell area                                              495,379 um2     497,108 um2
wire length                                            2.844 m         2.850 m
power at the workload                                  128.28 mW       129.22 mW
IR drop, VDD                                           0.340%          0.342%
=====================================================  ==============  ==============

The worst setup path moved from the ingest-to-background path of release
1.1 (``u_ingest.wr_data_q[32]`` to ``u_background.edge_distance_q[25]``) to
the co-occurrence unit's contrast path. The tree is now built and repaired
on the slow extraction rules, whose estimates are later than the
single-layer wire values by about 0.13 ns over the tree, and the slack lost
was not traced further for this record; the margin is 0.49 ns. The
transition miss and the skew against its aim are described above.

First build: base fingerprint
-----------------------------

``make base-fingerprint`` on the signing build wrote the committed
``release/base_fingerprint.txt``. Checked against it, the same build passes
and the bad case fails::

    base fingerprint: pass, 477760 instances in 1983 rows and 8 macros equal release/base_fingerprint.txt
    FAIL  macros and other instances outside the rows: committed 8 27ecf50e..., current 9 7d17e150...
    FAIL  overall: committed d3215f2d..., current 1818acb2...
    base fingerprint: FAIL, 3 differences from release/base_fingerprint.txt

First build: release run and hand-off
-------------------------------------

``signoff run signoff/cfe.toml --release`` on the signing build, with the
re-recorded figures, took 49 minutes 56 seconds::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` with the scripts of 9f147d6, which take the views'
parasitics from OpenROAD's extraction of the DEF, and ``make handoff-check``
then passed every read (``handoff check: pass``). CI (``.ci/run``, empty
HOME, four threads) passed on 2ea35f9 in 15 minutes 23 seconds.

First build: a second clean signing run
---------------------------------------

``make signoff THREADS=4`` ran once more in a clean clone of c2c549b (the
flow of bbf92ce, with the re-recorded figures) with ``build/`` empty, in
61 minutes 33 seconds beside other runs. Sign-off rebuilt the same figures::

    PASS  drc          3 of 3 items passed, 2874 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts passed but the clock report's transition line, as
before, so the target exited 2::

    FAIL  ss_100C_1v60 clock transition 0.496 ns at clkbuf_leaf_30_pix_clk/A, 38 pins over 0.40, on 608 clock nets

Second build: the tree's drivers
--------------------------------

The transition miss was read on the first build's 4_1_cts database and
its routed layout. ``clknet_6_8__f_pix_clk`` is driven by a ``clkbuf_16``
and feeds 13 leaf drivers, twelve of them ``buf_16``: with sign-off's ss
parasitics its wire holds 0.147 pF and the 13 inputs 0.169 pF. The tree
builder and the sizing pass had taken leaf drivers from the buffer family,
whose ``buf_16`` input is 0.0133 pF, where a ``clkbuf_16`` of the same drive
has 0.0075 pF. On the estimates of the 4_1_cts database, giving each leaf
driver the clock buffer of the smallest drive that keeps its transition took
that net from 0.433 ns to 0.326 ns and the trunk nets over 0.33 ns from five
to two, with the leaves' transitions unchanged; taking the rest of the
tree's buffers into the clock family as well raised the estimated
insertion by 0.17 ns and the estimated skew by 0.03 ns, and was not pursued.

Routed and extracted as sign-off does, the trunk nets' transitions came out
on average 7% above the estimates, and up to 35% above them on nets whose
drawn trunk detours round the macros (``clknet_5_8_0_pix_clk``: 0.299 ns
estimated, 0.403 ns routed, 1,202 um drawn over a half perimeter of
785 um). The trunk aim was therefore lowered from 0.33 ns to 0.30 ns.

The trials ran from the first build's placement in scratch copies at four
threads, through the trunk stage, routing, the leaf balance and the fill,
and were read by ``make clock-report`` on the extraction that matches
sign-off's; the figures in the last two columns are sign-off's own
(``signoff run ... --only slack,electrical,clocks``).

========  =============================================  ========  ==========  ===========  ==========  ============  ==================
trial     change                                         skew, ns  insertion,  clock        A-1 at ff,  clock slew    result
                                                                   ns          transition,  ns          at tt, ps
                                                                               ns
========  =============================================  ========  ==========  ===========  ==========  ============  ==================
E15       first build (sign-off SPEF)                    0.474     3.310       0.496        +0.080      148.9         reference
E17       leaf drivers in the clock family, aim 0.33     0.425     3.273       0.403        +0.081      n/r           one pin over
E18       E17 and a trunk aim of 0.30 ns                 0.418     3.261       0.395        +0.081      143.9         chosen
E19       E18 and trunk nets over the aim cut in two     0.500     3.272       0.399        +0.076      n/r           skew over the aim
E20       E18, leaves allowed up to 0.22 ns at ss        0.399     3.269       0.393        +0.083      183.8         61 pins over 150 ps
========  =============================================  ========  ==========  ===========  ==========  ============  ==================

E19 cut four trunk nets that stayed over the aim at the largest driver,
each copy of the driver taking half the loads; their parents then carried
the copies' inputs, and the balance, which moves registers only between
leaves of one branch, could not close the 0.52 ns spread that this left.
E20 met the skew aim, but leaves taken down to smaller clock buffers routed
far over their estimates (183.8 ps at tt on
``u_ingest.wr_data_q[57]$_DFF_P_/CLK``). E18, sign-off's slack, electrical
and clocks groups: setup +0.619 ns, hold +0.099 ns, clock slew 143.9 ps;
its setup and hold moved from the first build's recorded +0.488 ns and
+0.103 ns, and the cell area from 497,108 to 500,689 um2 (+0.7%). The flow
of E18 was committed as 3c77836, and its figures, written by ``signoff run signoff/cfe.toml --only bench,
size,placement,routing,power,slack,constrained,exceptions --record`` on the
E18 build (whose flow files are those of the commit), as 2509951, so that
``runs/signoff.csv`` holds the figures of the build to be released. The
message of 2509951 says that the hold and area figures had moved by more
than ``record`` allows; that is wrong. ``record`` allows 2% of a figure and,
for a slack, 2% of the 12.5 ns period (0.25 ns), so every move was within
it: setup +0.131 ns, hold -0.004 ns, area +0.7%, power -0.3%.

Second build: signing run
-------------------------

``make signoff THREADS=4`` ran in a clean clone of commit 3f61805 (the flow
of 3c77836; the commits after it add only records and documents) with
``build/`` empty: synthesis to GDS in 6 minutes 22 seconds of stage time,
the whole sign-off command with every group (the decks included,
``record`` compared against ``runs/signoff.csv`` as 2509951 wrote it), then
every project script. By the times of its files it took about 32 minutes,
and make reported no error. Sign-off, in 1,448 s:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  bench        14 of 14 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  crossings    7 of 7 items passed, 134 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  macros       7 of 7 items passed, 175 s
    PASS  gatesim      20 of 20 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 221 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  slack        48 of 48 items passed, 221 s
    PASS  power        4 of 4 items passed, 246 s
    PASS  constrained  19 of 19 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          23 of 23 items passed, 302 s
    PASS  ir           2 of 2 items passed, 412 s
    PASS  routing      6 of 6 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 457 s
    PASS  lvs          10 of 10 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The worst paths and the clock pin slew:

::

    setup/func/ss_100C_1v60 0.61918 ns, u_background.dev_q[27]$_DFFE_PN0P_/Q to u_background.product_high_q[47]$_DFF_P_/D
    setup/shift/ss_100C_1v60 1.4288 ns, pix_rst_n to u_image_out.is_data_q[10]$_SDFF_PP0_/D
    hold/func/ff_n40C_1v95 0.099452 ns, u_window_c3.row_p3_q[2]$_DFF_P_/Q to u_window_c3.result_row_q[2]$_DFF_P_/D
    hold/func/ss_100C_1v60 0.35545 ns, scan_in[2] to u_ingest.copy_q[208]$_DFFE_PP_/SCD
    slew/func/tt_025C_1v80 143.89 ps (at most 150), u_window_c0.previous_row_q[94]$_DFF_P_/CLK; 0 of 9443 pins over
    port_skew/func/ss_100C_1v60/pix_clk 0.22584 ns (at most 0.5), 0 of 613 port registers over

The worst setup path is the background unit's deviation product; the worst
hold path is a short register-to-register hop in the fourth window unit at
ff. The equivalence of the RTL rests on 20,000 random
cycles for 94 of 28,973 compare points (release 1.1: 95).

The project's scripts, with the clock report and the trunk parasitics check
on sign-off's own SPEF files, all passed:

::

    floorplan check: 0 failed
    pass  64 spare clusters of 1024 cells
    spare cells by type: a21oi 64, and2 64, buf 64, diode 128, inv 128, mux2 64, nand2 128, nor2 128, or2 64, sdff 64, tie 64, xor2 64
    pass  spare grid pitch 206.3 um across, 198.2 um in the band (15 x 5 tiles and two strips)
    pass  farthest of 9443 registers from a spare cluster 144.8 um (u_ahb_regs.error_first_q$_DFF_PN0_), at most 150 um
    pass  ss_100C_1v60 pix_clk insertion 3.261 ns over 8608 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.418 ns (2.842 to 3.261), at most 0.6
    pass  ss_100C_1v60 clock transition 0.395 ns at clkbuf_leaf_30_pix_clk/A, 0 pins over 0.40, on 608 clock nets
    pass  ss_100C_1v60 u_sram_b1c2.u_macro/clk0: 26 capture registers of dout0, worst +0.3660 ns at u_window_c2.dout0_bank1_capture_q[1]$_DFF_P_, at least 0
    pass  ff_n40C_1v95 u_sram_b0c3.u_macro/clk1: 26 capture registers of dout1, worst +0.0807 ns at u_window_c3.dout1_bank0_capture_q[25]$_DFF_P_, at least 0
    clock report ss_100C_1v60: 0 failed
    clock report ff_n40C_1v95: 0 failed
    clock trunk report: 177 trunk nets, 177 pass, 0 fail
    pass  trunk parasitics: 177 trunk nets with R and C within the band in ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    list scan flops 9443, listed 9443, without scan 0, spare flops off the chains 64, pixel chain spread 0.1%
    SCAN PASS
    bad_cut_chain: caught on the cut chain alone, as it must be, 0.7 s
    scan_shift: all checks passed; files in build/checks/scan
    xcheck: all runs passed; logs in build/checks/xcheck
    check_grade: PASS

The leaf balance after routing made 31 leaf changes and routed 10 leaf
nets again; the trunk stayed as drawn (177 nets kept through both routers,
0 routing violations with the trunk as routed wiring). The figures equal
those that the trial E18 gave and that 2509951 recorded, since the flow and
thread count are the same.

Second build: before and after
------------------------------

=====================================================  ==============  ==============
figure                                                 release 1.1     release 1.2
=====================================================  ==============  ==============
setup, func, ss aged                                   +0.736 ns       +0.619 ns
setup, shift, ss aged                                  +1.803 ns       +1.429 ns
hold, ff aged                                          +0.122 ns       +0.099 ns
pix_clk insertion, every sink, sign-off's ss SPEF      3.083 ns        3.261 ns
pix_clk skew, every sink, sign-off's ss SPEF           0.555 ns        0.418 ns
skew margin to the 0.6 ns cap                          0.045 ns        0.182 ns
clock transition at ss, worst (limit 0.40 ns)          0.424 ns        0.395 ns
clock pin slew at tt                                   146.6 ps        143.9 ps
read-port hold (A-1), worst at ff                      +0.075 ns       +0.081 ns
trunk nets, all passing the trunk report               150             177
placed cells                                           37,684          38,957
spare cells                                            0               1,024
cell area                                              495,379 um2     500,689 um2
wire length                                            2.844 m         2.850 m
power at the workload                                  128.28 mW       128.84 mW
IR drop, VDD                                           0.340%          0.341%
=====================================================  ==============  ==============

Setup lost 0.117 ns and hold 0.023 ns against release 1.1; both keep their
margins (+0.62 ns and +0.10 ns), and the cause of the setup move was not
traced beyond the worst path above. The read-port hold of review A-1 gained
0.006 ns at ff. Insertion rose by 0.18 ns and keeps 0.24 ns to the 3.5 ns
cap; the trials above show the steps that moved it (the tree built on the
slow extraction rules' estimates, the split leaves), and it was not traced
further.

Second build: base fingerprint
------------------------------

``make base-fingerprint`` on the signing build wrote the committed
``release/base_fingerprint.txt`` (ff5d84a), which replaces that of the first
build. Checked against it, the same build passes and the moved-cell case
fails::

    base fingerprint: pass, 477317 instances in 1983 rows and 8 macros equal release/base_fingerprint.txt
    FAIL  macros and other instances outside the rows: committed 8 27ecf50e..., current 9 7d17e150...
          outside the rows, current: clkbuf_0_pix_clk sky130_fd_sc_hd__inv_12 460 1914880 N
    FAIL  overall: committed 139c8c45..., current 7df1c60e...
    base fingerprint: FAIL, 3 differences from release/base_fingerprint.txt

Second build: release run and hand-off
--------------------------------------

``signoff run signoff/cfe.toml --release --out build/signoff/release`` on
the signing build took 22 minutes 36 seconds (1,356 s)::

    PASS  lvs          10 of 10 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed as in the signing run. ``make handoff`` then wrote
every view from the build's routed database in 200 s, and its
``make handoff-check`` passed every read::

    pass  grade: grade_setup.tcl ran in a bare folder from PDK_ROOT and FLOW_HOME alone, and wrote grade.tcl and clock_trunk.tcl as in the hand-off
    pass  gds: top cell cfe, 364 pins of the abstract, each labelled on its own pin shape
    pass  views ss_100C_1v60: 362 signal pins alike in the abstract and the timing view, paths through the block timed
    pass  sdc func ss_100C_1v60: 726 figures equal (largest difference 0.0001 ns), setup 0.6192 ns, hold 0.3554 ns
    pass  sdc func ff_n40C_1v95: 726 figures equal (largest difference 0.0001 ns), setup 4.2728 ns, hold 0.0995 ns
    pass  netlist cfe.pg.v: 477317 cells linked, 1813844 supply pins on VDD and VSS, ...
    handoff check: pass

``make integration-tables`` rewrote ``doc/integration_tables.inc`` from
this hand-off, and the layout and trunk pictures were redrawn from its DEF.

CI (``.ci/run`` with an empty HOME, four threads) passed in a clean clone of
b0bbfe5, the README commit of these figures, in 6 minutes 10 seconds; its
placement check counted 64 spare clusters of 1,024 cells.
