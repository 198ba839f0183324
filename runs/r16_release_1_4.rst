Release 1.4: the clipped-pixel flags in the base layers
=======================================================

Release 1.4 builds release 1.3's function from RTL through the whole flow.
Release 1.3's metal-only change stayed open on the data transition limit (84
pins over 0.75 ns at ss, run r15), because its spare clusters ran out of
buffers, and a metal-only change cannot add one. The RTL freeze was lifted
once for that reason: release 1.3's RTL, model and bench patches became the
sources, ``ID`` bits 3:0 read 2, and the record buffer's copy of the flags
went (review table, *Release 1.4*). The block keeps release 1.2's die, core,
macro places and signal pins, carries 18-cell spare clusters placed by their
reach, and aims its clock leaves at about 135 ps at tt.

The freeze was lifted on release 1.3's pending row, which its signing run
r15 left open and which release 1.4 takes out of ``signoff/pending``::

    cfe-eco:electrical  84 pins over the 0.75 ns data transition at ss (worst 1.434 ns, net eco_header)
    and 11 at tt (worst 0.821 ns), on 16 nets of the change and on 6 released pixel-side nets (worst
    0.94 ns, u_window_c3.result_first_q) that it taps: the spare grid gives about four drive-2 buffer
    cells per 212 um tile, the change's 191 cells use up those between the accumulators, the record
    buffer and the east pins, and no spare stands between x 2374 and 2993 um north of the band's middle,
    so the nets left run past what a drive-2 spare drives; six mappings (run r15) took the count from
    111 to 84 pins with the clock and timing checks met, and a buffer in the base layers would be needed
    to go further

Pin table
---------

``scripts/pin_table.py write`` read release 1.2's base as release 1.3's make
had rebuilt it at four threads in the build folder of release 1.3's work, after the fingerprint
check had passed on it::

    base fingerprint: pass, 477317 instances in 1983 rows and 8 macros equal release/base_fingerprint.txt
    pin table: 362 signal pins written to release/pin_table.txt
    pin table: pass, die, core, 8 macros and 362 signal pins of build/cfe/final/cfe.def equal release/pin_table.txt

The DEF's sha256 begins 40b1a8d42fca6c8d, as the table's comment line gives.
With ``ev_data[63]`` moved up by 0.46 um in a copy of that DEF, the
comparison failed on that pin alone::

    ev_data[63]: layout OUTPUT met3 3102820 1465370 3103620 1465670, table OUTPUT met3 3102820 1464910 3103620 1465210
    pin table: FAIL, 1 differences between /tmp/bad.def and release/pin_table.txt

Sign-off's ``[frozen]`` check, run on release 1.2's layout itself against the
start DEF that make writes from the table, passed 4 of 4. On every release
1.4 build the pin script placed the 362 pins from the table and the IO placer
placed none (``PPL-0002 Number of I/O 0``).

Trials
------

Trials ran at four threads in scratch copies. The first (t1) used release
1.3's RTL patch with ``ID`` 2 before the merged sources were in; the second
(t2) was a clean clone of e361d0f with the merged RTL.

Spare plan. A greedy cover of all points at once, run on release 1.2's
global placement, took 81 clusters: it chased the 44,769 row points first
and then needed many clusters for the registers left bare. Covering the
registers first, then the pins, then the rows took 77, and taking clusters out
where one moved neighbour covers what the two left bare took 64. The registers
stand mostly between x = 800 and 2,400 um, so the western and eastern thirds
of the band are held by the row reach alone.

========  =========================================  ========  ========  ==============  ==========
trial     change                                     clusters  share     farthest reg.   pins, rows
========  =========================================  ========  ========  ==============  ==========
t1        first build                                63        3.04%     148.8 um        192.5 um,
                                                                                         292.8 um
t2        merged RTL                                 61        2.95%     146.5 um        192.5 um,
                                                                                         292.6 um
========  =========================================  ========  ========  ==============  ==========

Antenna gate on a clock leaf. On t1 every sign-off check that was run
(frozen, electrical, slack, clocks) passed, with setup +0.512 ns and hold
+0.119 ns, but the trunk report failed one net::

    clknet_leaf_29_pix_clk       FAIL          3    0.00    0.51    0.00    0.00   222.87   364.48   0.30   0.30   0.34   1.52
        met3 clearance 0.34 um to net43724 near (360.18 1054.34), 2 other owners within 0.60 um

The antenna repair after global routing had put a ``buf_1`` with an open
output (``antload86``) on that leaf, which then counts as a trunk net and
is held to the trunk's width and clearance. Keeping clock nets out of the
repair and giving them diodes alone in a second call cleared it but added
623 diodes, mostly on other nets (804 in all against 199 in release 1.2), so
that was dropped. The repair now runs as before and a load gate on a clock
net gives way to a diode in its place (ec1f57a). On t1 again the trunk
report passed 183 of 183 and antenna and routing passed; t2 had no such gate.

Floorplan check bad cases, on the placement of t1 (the third build, with
the antenna change): ``tests/cases/spare_cluster_removed_edits.tcl`` took out
``spare_52_121``, and the check failed on the pin reach (474.6 um,
``ev_data[40]``) and the row reach (513.7 um);
``tests/cases/spare_bad_edits.tcl`` failed on the mix, the FIXED status and
the tie; ``tests/cases/spare_removed_edits.tcl`` on the cluster count; and
``tests/cases/floorplan_bad_edits.tcl`` on the macro, the pin and the chain.

Clock aim. The tree was built to 0.26 ns of sink slew at ss and leaf drivers
sized to 0.22 ns (0.28 and 0.235 ns in release 1.2). The registers' clock
pins came to 137.3 ps at tt on t1 and 132.1 ps on t2, against the aim of
about 135 ps and 143.9 ps in release 1.2.

t2 then ran every sign-off check but DRC and LVS with ``--record`` (27
passed), which wrote the figures of ``runs/signoff.csv`` committed in
a1592fa. Its final DEF and netlist are byte for byte those of the signing
run.

Signing run r16
---------------

One ``make signoff`` in a fresh clone of a1592fa with ``build/`` empty, at
the default thread count (the base stages at the fingerprint's four).

The build took about 9 minutes, sign-off 49 minutes (DRC 48 of them) and the
project's checks the rest, 60 minutes in all::

    PASS  frozen       4 of 4 items passed, 482 s
    PASS  electrical   19 of 19 items passed, 505 s
    PASS  slack        48 of 48 items passed, 512 s
    PASS  lvs          10 of 10 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 2900 s
    SIGNOFF PASS cfe: 31 passed; not applicable: rebuilt, levels, faults
    make signoff rc=0

Its final DEF and synthesized netlist equal r16b's byte for byte (sha256
ab1fa00e... and 712fbf5b...). The worst paths::

    setup/func/ss_100C_1v60   0.69854 ns, u_cooc_c3.product_first_q$_DFF_PN0_/Q to u_cooc_c3.homogeneity_q[18]$_DFF_P_/D
    setup/shift/ss_100C_1v60  3.1261 ns
    hold/func/ff_n40C_1v95    0.13565 ns, u_ingest.wr_data_q[43]$_DFF_P_/Q to u_sram_b1c1.u_macro/din0[11]
    slew/func/ss_100C_1v60    0 pins over; worst u_sram_b0c0.u_macro/addr0[7] 0.4348 ns (at most 0.75)
    slew/func/tt_025C_1v80    132.1 ps (at most 150), u_background.mean_step_q[4]$_DFF_P_/CLK

The project's checks on the routed layout, with sign-off's parasitics::

    pass  die 0.0 0.0 3103.62 1944.8 um, pin table 0.0 0.0 3103.62 1944.8
    pass  core 4.6 5.44 3099.02 1939.36 um, pin table 4.6 5.44 3099.02 1939.36
    pass  61 spare clusters of 1098 cells
    pass  farthest of 9451 registers from a spare cluster 146.5 um (u_cooc_c0.pairs_q\[6\]$_DFF_P_), at most 150 um
    pass  farthest of 362 signal pins from a spare cluster 192.5 um (is_data[7]), at most 200 um
    pass  farthest of 265602 row points from a spare cluster 292.6 um (at 544.6 1459.3 um), at most 300 um
    pass  spare cells 1098 of 38786 placed cells, 2.83%, within 2.5% to 3.5%
    pass  ss_100C_1v60 pix_clk insertion 2.851 ns over 8616 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.452 ns (2.400 to 2.851), at most 0.6
    pass  ss_100C_1v60 clock transition 0.361 ns at clkbuf_6_29__f_pix_clk/A, 0 pins over 0.40, on 632 clock nets
    clock trunk report: 157 trunk nets, 157 pass, 0 fail
    pass  trunk parasitics: 157 trunk nets with R and C within the band in ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    SCAN PASS
    xcheck: all runs passed
    check_grade: PASS

The floorplan check reads the final DEF here, so its share counts the
tree's and repair's cells too (2.83% of 38,786; 2.95% of 37,221 in the
placed DEF). The read-port hold of the 416 capture registers is +0.073 ns at
ff and +0.335 ns at ss at worst.

======================================  ===================  ===================
figure                                  release 1.2 (r14)    release 1.4 (r16)
======================================  ===================  ===================
setup, ss                               +0.619 ns            +0.699 ns
hold, ff                                +0.099 ns            +0.136 ns
clock slew at the registers, tt         143.9 ps             132.1 ps
pix_clk insertion, ss aged              3.261 ns             2.851 ns
pix_clk skew, ss aged                   0.418 ns             0.452 ns
placed cells                            38,957               38,786
spare cells                             1,024 (64 clusters)  1,098 (61 clusters)
standard-cell area                      500,689 um2          497,577 um2
power at the workload                   128.84 mW            129.33 mW
IR drop, VDD                            0.341%               0.343%
======================================  ===================  ===================

The skew stays over its aim of about 0.4 ns: the balance after routing took
it from 0.500 to 0.452 ns (``clock_balance.txt``) and found no further move
within its 80 um reach. It is within the 0.6 ns cap, and the insertion fell
by 0.41 ns, so the chip's clock balance must take release 1.4's figures.

After the signing run
---------------------

In the same clone, with the build untouched:

- ``signoff run signoff/cfe.toml --release --out build/signoff/cfe-release``:
  ``SIGNOFF PASS cfe: 31 passed; not applicable: rebuilt, levels, faults``,
  record 17 of 17, DRC 3,060 s.
- ``make handoff THREADS=4``: 5 min 25 s, ``handoff check: pass`` (726 figures
  equal in every mode and corner, ``cfe.pg.v`` 477,251 cells linked).
- ``make base-fingerprint``: 477,251 instances, 1,983 rows (the rows' digest
  equals release 1.2's), 8 macros, overall digest 1f752c160d581d8e, committed
  as ``release/base_fingerprint.txt``.
- ``make integration-tables``, ``make spare-picture`` and ``make picture`` on
  this build.

CI (``.ci/run``, empty HOME, four threads) passed in clean clones of a1592fa
(19 min 48 s) and 31c067e (17 min 0 s), each beside a sign-off run.

A probe of sign-off's DRC alone on the same layout, from a scratch copy of
the configuration with ``[decks] density = true``::

    PASS  drc          3 of 3 items passed, 2425 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

Not run or not checked: Magic's rules in DRC and the density rules in the
signing run itself (neither is enabled in the configuration); the SRAMs inside, in DRC and LVS; a
density-enabled or second-seed mutant run inside the signing run (the
second draw ran in the bench's own runs, *cfe verification*).


