Release 1.6: three port mends, built through the whole flow
===========================================================

Release 1.6 mends three rules of *cfe interface* that release 1.5 broke at
its ports (review table, *Release 1.6*, A-9 to A-11) and reads 4 in
``ID[3:0]``. All three need RTL changes, and a second metal-only change on
release 1.5's layout would have needed new flops on both clocks for the
restart request, so release 1.5's patches became the sources and release 1.6
was built through the whole flow on release 1.2's die, core, macro places and
signal pins, as release 1.4 was. Synthesis gives 29,635 cells.

The mends
---------

- The record unit's load is ``run & full_q & ~ev_valid_q`` and the image-store
  tag's load ``run & start_next``, so neither port register takes a value at
  the third rising edge after ``pix_rst_n`` asserts.
- A restart commit sets a request in the configuration crossing
  (``restart_req_q``) that goes into the hold word at the next load, the
  snapshot register's restart field keeps it until a tile's copy takes it,
  and ingest keeps it with the copy until a tile start uses it
  (``restart_q``). The committed set's toggle is gone.
- Ingest's received count adds ``of_valid & of_ready_q`` in place of
  ``of_ready_q``.

The bench's tests of the three mends, each seen to fail on release 1.5's RTL
and to pass on release 1.6's, are in ``doc/verification.rst``:

==============  ==============================================================  ======================
test            release 1.5's RTL (first lines)                                 release 1.6's RTL
==============  ==============================================================  ======================
``reset_take``  ``ev_data changed to 003b500200555006 with ev_valid low, the   57 records, 0 errors
                last beat offered was 0f0000000601e200`` (every beat 0 to 11);
                with no beat taken, ``ev_data changed to 0f0000000601e302``;
                ``is_tag changed to 601c without is_start, the tag of the
                last is_start was 611c``
``restart``     ``tag 9021 channel 0: area 557 in the record, expected 1001``,  30 records, 0 errors
                the same for tags 9031, 9061 and 9071 (two and four restart
                commits, waited for and in consecutive transfers)
``cadence``     ``of_ready low after beat 510 of tag b000 was taken``, then     tiles land in 2,063
                ``cadence 2 phase 0: 0 of 2 tiles landed in 2448 cycles``, at   cycles at half rate,
                all six cadences                                                4,109 at quarter rate
==============  ==============================================================  ======================

Both simulators gave the same results. Sign-off's function groups on the
final RTL (commit eef6453's sources): bench 12 of 12, coverage 99.4% of lines
and 98.5% of branches, mutants 30 of 30 and 20 of 20 in control.

Trial builds
------------

Every build ran in the working tree's build folder at the base's four
threads; each was judged with sign-off's groups but bench, mutants, DRC and
LVS, and with the project's checks.

r18a, the merged RTL with the three mends. Every sign-off group that ran
passed but two, and the floorplan check failed one register::

    FAIL  crossings  unlisted/func: u_cfg_cdc.cfg_hold_q[243] (fab_clk) to u_cfg_cdc.snap_restart_q (pix_clk)
    FAIL  slack      hold/func/ss_100C_1v60: -0.57239 ns, u_cfg_cdc.cfg_hold_q[243]$_DFFE_PP_/Q to u_cfg_cdc.snap_restart_q$_DFFE_PN0P_/D
    FAIL  farthest of 9454 registers from a spare cluster 154.7 um (u_window_c3.next_pending_q\[1\]$_DFF_P_), at most 150 um

The snapshot's restart request stood in a flop of its own, outside the
snapshot register that the constraints and the crossing list name as the
qualified capture of the held word, so it had neither the crossing's entry
nor its removed hold check. It became the snapshot register's restart field
(da5a1c0). The register had moved 14.6 um in detailed placement after the
spare plan; between global and detailed placement registers moved up to
16.2 um (99th percentile 11.5 um, median 2.8 um), more than the plan's 5 um
margin. Offline covers of the same placement gave 74 clusters at a register
reach of 130 um (3.52%, over the check's 3.5%), 70 at 135 um and 70 at
140 um; on r18a's final placement the 135 um cover left the farthest register
at 139.4 um from a cluster centre. The register margin became 15 um, the pins
and rows keeping 5 um (1311355).

r18b and r18c stopped in the clock tree stage::

    Error: cts.tcl, 90 u_sram_b0c0.u_macro/dout0: leaf net clknet_leaf_36_pix_clk of its capture registers is gated
    Error: cts.tcl, 90 u_sram_b0c1.u_macro/dout1: leaf net clknet_leaf_84_pix_clk of its capture registers is gated

The path from those leaves to the clock port held a ``bufinv_16`` (r18b)
and a ``bufbuf_8`` (r18c), which the read-port step did not know as buffers;
it now takes every buffer, inverter and delay kind that the floorplan check
knows (1311355).

r18d met every sign-off group that ran, but the trunk stage left one net to
the router, and the trunk report failed it::

    trunk route: clknet_6_15_0_pix_clk: load clkbuf_8_126__f_pix_clk/A has no free column within 33.8 um
    trunk route: stacks closer than 1.20 um: clkbuf_8_126__f_pix_clk/X and clkbuf_8_126__f_pix_clk/A
    clock trunk report: 326 trunk nets, 325 pass, 1 fail (met1 or met2 beyond the landings 1, narrow met3 or met4 1)

``clkbuf_8_126__f_pix_clk`` is a ``clkbuf_1`` abutting the leaf buffer that
it drives. The stage proposed a shift of two sites east, onto that leaf
buffer, which is held while the rows are legalized, so legalization put the
cell back in each of the four rounds. A shift that would overlap a held
trunk cell is no longer proposed (1311355).

r18e, rebuilt from the trunk stage: the shift went 0.92 um west, and every
check passed::

    trunk route: 326 nets, 6746 x 713 nodes, 0 stack conflicts, 0 nets failed
    clock trunk report: 326 trunk nets, 326 pass, 0 fail
    pass  ss_100C_1v60 pix_clk insertion 3.044 ns over 8619 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.322 ns (2.722 to 3.044), at most 0.6
    pass  farthest of 9454 registers from a spare cluster 138.3 um (u_image_out.is_data_q\[42\]$_SDFF_PP0_), at most 150 um
    pass  spare cells 1188 of 37588 placed cells, 3.16%, within 2.5% to 3.5%
    figures: setup_slack_ns=0.48714 hold_slack_ns=0.13097 power_mw=129.58

The tree of this netlist is deeper than release 1.4's (655 pixel-clock
buffers at 11 levels, 326 trunk nets against 157), with single-load
``clkbuf_1`` stages that the tree builder adds to even out the levels; the
skew came out at 0.322 ns, under the aim of about 0.4 ns, and the insertion
0.19 ns longer than release 1.5's.

r18f followed a change of ingest alone (eef6453): a fault planted in the
restart logic showed that the copy's request never needs to carry an earlier
copy's request under the present framing, and that term went. Its placement
stopped in the spare stage::

    Error: resize.tcl, 5 spare cells: two clusters in the 25 um square 21 36

The step that swaps a cluster for a neighbour's better place could put a
centre next to another, where both take the same name. Centres now keep
36 um apart, more than a 25 um square's diagonal; on that placement the plan
gave 70 clusters, the nearest two 42.0 um apart (8b9a1a0).

r18g, the same netlist with that fix, stopped in the trunk stage after four
rounds with three nets unrouted::

    trunk route: clknet_5_3__f_pix_clk: load clkbuf_leaf_1_pix_clk/A has no free column within 33.8 um
    trunk route: clknet_6_15_0_pix_clk: load clkbuf_7_30_0_pix_clk/A has no free column within 36.7 um
    trunk route: clknet_leaf_1_pix_clk: driver clkbuf_leaf_1_pix_clk has no free met3
    trunk route: stacks closer than 1.20 um: clkbuf_leaf_1_pix_clk/X and clkbuf_leaf_1_pix_clk/A

The tree of that netlist (281 trunk nets) put a leaf buffer's input and
output stacks where no column or met3 was free, and the stage's shift went to
another cell in each round. With the time left to sign the release, the
ingest term was put back, with its comment no longer claiming that a copy can
be replaced before its tile starts (cedd99a), and the term is listed as a
weakness (``doc/verification.rst``). The trunk stage's choice of cell to
shift is left as it is.

r18h, r18e's netlist with the spacing rule of 8b9a1a0, gave 68 clusters in
place of 66 and so a different placement and tree (131 trunk nets). Every
sign-off group that ran and every project check passed but the clock report::

    FAIL  ss_100C_1v60 clock transition 0.447 ns at clkbuf_read_u_sram_b0c0_u_macro_clk1/A, 48 pins over 0.40, on 659 clock nets
    pass  ss_100C_1v60 pix_clk insertion 3.442 ns over 8619 register and 16 macro clock pins, at most 3.5

r18i, a fresh clone with the spacing rule taken out again (a504f1e), rebuilt
r18e's layout byte for byte: 66 clusters and base fingerprint
5eced5ec2567499d, the one committed in ``release/base_fingerprint.txt``. The
spare stage's stop on two clusters in one naming square stays a listed
limit. r18e's figures, recorded with sign-off's ``--record`` over the size,
placement, routing, power, slack, constrained and exceptions groups, are in
``runs/signoff.csv``, and its DRC and LVS had passed::

    PASS  lvs          10 of 10 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1603 s

Signing run r18
---------------

One ``make signoff`` in a fresh clone of cb7ee82 with ``build/`` empty, at
the default thread count (the base stages at the fingerprint's four),
37.2 min from 00:43 to 01:20 UTC. The rebuilt layout equals the committed
fingerprint (``base fingerprint: pass, 479246 instances in 1983 rows and 8
macros``), so it is r18e's. Sign-off took about 30 min, DRC 29.5 of them::

    PASS  frozen       4 of 4 items passed, 196 s
    PASS  bench        16 of 16 items passed, 304 s
    PASS  slack        48 of 48 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 671 s
    PASS  lvs          10 of 10 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 31 passed; not applicable: rebuilt, levels, faults

The project's checks on the same build::

    pass  farthest of 9454 registers from a spare cluster 138.3 um (u_image_out.is_data_q\[42\]$_SDFF_PP0_), at most 150 um
    pass  spare cells 1188 of 40101 placed cells, 2.96%, within 2.5% to 3.5%
    pass  ss_100C_1v60 pix_clk insertion 3.044 ns over 8619 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.322 ns (2.722 to 3.044), at most 0.6
    pass  ss_100C_1v60 clock transition 0.360 ns at clkbuf_3_0__f_fab_clk/A, 0 pins over 0.40, on 802 clock nets
    pass  ff_n40C_1v95 u_sram_b1c3.u_macro/clk1: 26 capture registers of dout1, worst +0.0758 ns at u_window_c3.dout1_bank1_capture_q[5]$_DFF_P_, at least 0
    clock trunk report: 326 trunk nets, 326 pass, 0 fail
    pass  trunk parasitics: 326 trunk nets with R and C within the band in ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    SCAN PASS
    xcheck: all runs passed
    check_grade: PASS

The floorplan check counts 2.96% of the routed layout's 40,101 placed cells
(3.16% of the 37,588 at placement, before the tree and hold buffers).

=====================================  ==============  ==============
figure                                 release 1.6     release 1.5
=====================================  ==============  ==============
setup, func ss aged                    +0.487 ns       +0.698 ns
setup, shift ss aged                   +1.336 ns       +3.116 ns
hold, ff aged capture                  +0.131 ns       +0.135 ns
pixel-clock insertion, ss aged         3.044 ns        2.852 ns
pixel-clock skew, ss aged              0.322 ns        0.452 ns
clock slew at the registers, tt        131.1 ps        144.0 ps
read-port hold (A-1), ff               +0.076 ns       +0.073 ns
trunk nets                             326             157
placed cells                           40,101          38,786
cell area                              497,019 um2     497,577 um2
power at the workload                  129.58 mW       129.39 mW
static IR drop                         0.343%          0.344%
=====================================  ==============  ==============

``make handoff`` in the same clone wrote every view in 139 s, and ``make
handoff-check`` read them back::

    pass  gds: top cell cfe, 364 pins of the abstract, each labelled on its own pin shape
    pass  sdc func ss_100C_1v60: 726 figures equal (largest difference 0.0001 ns), setup 0.4871 ns, hold 0.4077 ns
    pass  sdc func ff_n40C_1v95: 726 figures equal (largest difference 0.0001 ns), setup 4.3946 ns, hold 0.1312 ns
    pass  netlist cfe.pg.v: 479246 cells linked, 1821560 supply pins on VDD and VSS, supply ports VDD VSS and 362 signal ports as in the abstract
    handoff check: pass

``make integration-tables`` then wrote ``doc/integration_tables.inc`` from
that hand-off.

``signoff run signoff/cfe.toml --release`` on the same build, with its own
output folder, took 1,611 s::

    PASS  drc          3 of 3 items passed, 1603 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cfe: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME and four threads, in a clean clone of
cb7ee82) passed in 1,274 s beside the signing run.

Not run or not checked: the bounds that *cfe interface* now gives for the
snapshot, the status lag and the counters are not measured to the cycle;
the copy's request term in ingest is reached by no run; the netlist without
it did not pass the trunk stage (r18g).
