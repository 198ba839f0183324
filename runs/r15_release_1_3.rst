Release 1.3: clipped-pixel flags as a metal-only change
=======================================================

Release 1.3 adds the clipped-pixel flags and the block revision to release
1.2 by connecting spare cells in the metal and via layers alone. The RTL
change is ``eco/rtl.patch`` on the frozen a98ff77, which make applies to a
copy and synthesizes as the netlist that equivalence compares with. The base
is release 1.2 rebuilt by make at the fingerprint's four threads, compared
with ``release/base_fingerprint.txt`` before any edit. The change script
(``flow/eco_plan.py``, ``flow/eco_change.tcl``, ``flow/eco_route.tcl``)
maps the patch onto spare cells, edits the connections and routes only the
nets it lists. Mappings were judged with ``signoff run signoff/cfe_eco.toml
--only slack,electrical`` on the routed change, since every other check
(equivalence, frozen base layers, routing, antennas) passed from the first
build.

Mapping
-------

The patch's twelve registers and their logic were written as a table of
two-input functions (``nand``, ``nor``, ``and``, ``or``, a multiplexer and a
flop) and each function put on a spare kind that gives it with the unused
inputs left on the cluster's tie: an ``a21oi`` is a ``nand2`` with ``B1``
low, a ``mux2`` with ``A0`` low is an ``and2``, a ``mux2`` with ``S`` low a
buffer. The registers were placed first, leaf first, then each gate at the
spare of its kind nearest the middle of its inputs and loads.

The first build (r15a) routed 272 nets with no routing or antenna violation,
and equivalence and the ``[frozen]`` check passed on it. Sign-off's
electrical check found 111 pins over the 0.75 ns data transition at ss and
two port drivers that were gates wired as buffers, and the port bit of
channel 3 missed its output budget by 1.593 ns::

    fail slew/func/ss_100C_1v60: 111 pins over; worst spare_4_7_and2_0/A 1.425 ns (at most 0.75)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: ev_data[61], ev_data[63]
    fail output_setup/func/ss_100C_1v60: -1.5929 ns (at least 0), spare_5_7_sdff_0/Q to ev_data[63]

The worst nets were spare flops (``sdfxtp_1``) driving 200 to 600 um and
the flop after each stitched spare, whose scan input hung on the same net.
Each later mapping put one cause right:

=====  ========  =================================================  =========  ========  ================  ==========
run    commit    mapping                                            setup ns   hold ns   pins over, ss     worst ns
=====  ========  =================================================  =========  ========  ================  ==========
r15a   40f31f3   nearest spares, repeaters past 380 um              -1.593     +0.095    111               1.425
r15b   40c70d4   flops buffered in their cluster, port buffers      -2.130     +0.094    103               1.388
r15c   n/r       spanning-tree budget, buffered taps, xor2 buffers  +0.093     +0.094    105               2.493
r15d   n/r       drive budget per spare kind, no xor2 buffers       +0.072     +0.094    95                2.873
r15e   8b22575   port bits between ev_data_q and the pins           +0.199     +0.096    76                1.520
=====  ========  =================================================  =========  ========  ================  ==========

r15c and r15d are working trees between 40c70d4 and 8b22575. Measured on the
routed change, a ``buf_2``, ``and2_2``, ``or2_2`` or ``mux2_2`` drives about
600 um within 0.75 ns at ss, a ``nand2_2`` about 300 um, and a ``nor2_2``,
``a21oi_2`` or ``xor2_2`` only 150 to 200 um. Repeaters took from 32 (r15a)
to 86 (r15e) spare cells, and the change's 188 cells use up the buffer kinds
of the 37 clusters around the accumulators, the record buffer and the east
pins. The 31 nets left over their budget are those where no spare of a
buffer kind stands nearer the load. Three of them are unavoidable: no spare
stands between x = 2,374 and 2,993 um north of the band's middle, so the
three port bits whose pins lie at y = 1,465 um enter the cluster at
(2,993, 1,367) um over at least 596 um. Going further needs a buffer in the
base layers, which a metal-only change can't add, so the transition misses
stand in ``signoff/pending`` with the figures of r15e.

Clock loads
-----------

Each new register takes its leaf first. A leaf qualifies with at most
135 ps at tt and 0.36 ns at ss on the release 1.2 parasitics, latency at
least 0.04 ns below the latest sink and a stub of at most 40 um. The change
routes a leaf net again as a whole, and on the full sign-off of r15e one leaf
(``clknet_leaf_206_pix_clk``, 36 sinks, 134.1 ps at tt in release 1.2) came
out at 158.3 ps against sign-off's 150 ps clock slew, with a 19 um stub::

    fail slew/func/tt_025C_1v80: 158.31 ps (at most 150), u_cooc_c1.contrast_term_q[11]$_DFF_P_/CLK; 37 of 9455 pins over

The same leaf measured 158.6 ps with the project's extraction, and the other
eleven used leaves rose by 2 to 13 ps. The leaf bound was lowered to 125 ps
at tt, which leaves 25 ps for the new route of the whole leaf.

Mapping of the release
----------------------

The mapping of c3efcaa (r15f) is the release's. It uses 191 spare cells of 37
clusters (31 ``and2``, 37 ``buf``, 30 ``mux2``, 30 ``or2``, 27 ``nand2``, 16
``nor2``, 5 ``a21oi``, 3 ``inv`` and 12 of 64 flops), 89 of them repeaters,
and touches 339 nets: 191 new ones, the twelve clock leaves, the tie nets of
the used clusters, the chain links that the stitched flops cut, the taps on
released nets, the four port nets and the read-data net of ``ahb_hrdata[0]``.
The change's routing routed them with no violation and no open, every other
net identical to the input, and removed the metal fill within 3 um of the
new wiring. No antenna needed a spare diode: layer changes cleared every
violation.

========================================  ==========================  ==========================
figure                                    release 1.2 (r14)           release 1.3 (r15f)
========================================  ==========================  ==========================
setup at ss, worst                        +0.619 ns                   +0.221 ns
hold, worst over modes and corners        +0.099 ns                   +0.095 ns
data transition at ss, pins over          0                           84 (worst 1.434 ns)
clock slew at the registers, tt           143.9 ps                    144.1 ps
pix_clk insertion over every sink, ss     3.261 ns                    3.268 ns
pix_clk skew over every sink, ss          0.418 ns                    0.420 ns
clock transition, ss                      0.395 ns                    0.396 ns
read-port hold (A-1), ff and ss           +0.081 ns, +0.366 ns        +0.081 ns, +0.366 ns
pixel chains                              1,229 to 1,230 flops        1,230 to 1,233 flops
========================================  ==========================  ==========================

The worst setup path of the change runs from ``u_window_c0.current_left_q[8]``
through the full-scale compare of channel 0 into ``spare_4_8_sdff_0``
(``clipped_q`` of channel 0), +0.221 ns at ss; it crosses three spare cells
whose inputs are over the transition limit. The worst hold path is the
stitched scan link from ``u_cooc_c2.line_q[28][3]`` into
``spare_2_9_sdff_0``, +0.095 ns at ff, in both modes. Release 1.2's worst
paths are unchanged.

Signing run
-----------

One ``make signoff`` at the default thread count ran in a fresh clone of
40fa6aa with ``build/`` empty (1 h 46 min). It first stopped after building
the base, on a make error in the rule that copies the patched sources, which
40fa6aa mends; it was started again in the same clone, whose base stages
were up to date by their content, and the clone moved to 4de57d2 (the
four-state check's bad case only) before that check ran. The base was built
at the fingerprint's four threads and matched it::

    base fingerprint: pass, 477317 instances in 1983 rows and 8 macros equal release/base_fingerprint.txt
    SIGNOFF PASS cfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cfe-eco (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

The change gave the figures of r15f exactly: setup +0.221 ns, hold +0.095 ns,
84 pins over the data transition at ss, clock slew 144.1 ps at tt, 336 nets
rerouted of the 339 listed, no cell added, removed, moved or resized. Every
project script passed on both layouts, on the change with 191 spare cells in
use and the chains at 1,230 to 1,233 flops::

    spare cells in use: 191 of 1024, 833 unused (and2 31, buf 37, mux2 30, or2 30, inv 3, nand2 27, nor2 16, a21oi 5, sdff 12)
    pass  ss_100C_1v60 pix_clk insertion 3.268 ns over 8620 register and 16 macro clock pins, at most 3.5
    pass  ss_100C_1v60 pix_clk skew 0.420 ns (2.848 to 3.268), at most 0.6
    shift: pass, 8 chains, 1.7 s

Not run in this session: sign-off's ``--release`` on either configuration
(the change's would fail on its open item), and a new picture of the layout;
the committed picture is release 1.2's, whose base layers release 1.3 keeps.
