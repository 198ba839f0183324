Release 1.5: edge flags as a metal-only change on release 1.4
==============================================================

Release 1.5 adds an edge flag per channel to the record header (bit 56 + c of
beat 0, set when a pixel of channel c on row or column 0 or 31 has its dilated
mask bit set) and ``ID`` revision 3, as a change in the metal and via layers
of release 1.4's routed layout. The RTL, model and bench changes are patches
in ``eco/``; the change is mapped onto the spare cells of release 1.4 by
``flow/eco_plan.py``, routed by ``flow/eco_route.tcl`` with every other net
held, and signed with ``signoff/cfe_eco.toml``. The limits now run the kit's
density rules on both layouts.

The change
----------

The RTL patch puts ``edge_q`` in each accumulator on the ungated pixel clock
(D = term | ``edge_q`` & ~start, with term = valid & dilated mask & border),
decodes the border once from window 3's P4 row and column for all four
channels, ORs the flags into bits 59:56 of beat 0 in the record unit and sets
``ID[3:0]`` to 3. Synthesis of the patched RTL gives 29,878 cells (29,606 for
release 1.4).

The final mapping (commit 3db65b8) uses 56 spare cells in 10 clusters:

=========================  =====  ================================================  ========================
part                       cells  spare kinds                                       farthest connected pin
=========================  =====  ================================================  ========================
border decode and taps     12     4 ``nand2``, 2 ``nor2``, 2 ``and2``, ``or2``,      13 to 364 um
                                  2 ``mux2``, a tap ``buf``
flag update and flop       16     per channel ``nor2``, ``and2`` or ``mux2``,       13 to 446 um
                                  ``or2`` and the cluster's ``sdfxtp_1``
beat-0 join                11     2 ``and2``, 2 ``or2``, 4 ``nand2``, 2 ``inv``,     86 to 536 um
                                  the header tap ``buf``
``ID`` logic               8      ``or2``, ``mux2``, ``nor2``, ``and2``, 2 ``inv``,  8 to 162 um
                                  2 ``nand2``, all in cluster 29_61
repeaters                  9      7 ``buf4``, 2 ``buf``                              192 to 536 um
=========================  =====  ================================================  ========================

By kind: 10 ``nand2``, 8 ``and2``, 8 ``or2``, 7 ``nor2``, 7 ``buf4``, 4
``buf``, 4 ``inv``, 4 ``mux2``, 4 ``sdfxtp_1``; no ``a21oi`` or ``xor2``. The
change touches 110 nets: 56 new ones, the four clock leaves, the ten clusters'
tie nets and 40 released nets that it taps or cuts. The farthest pin is the
other end of a cell's longest net, as placed; the flag nets run 395 to 536 um
from each channel's flop buffer to the beat-0 join beside the record unit.

Each ``edge_q`` flop hangs on an ungated leaf that had room under the rule of
review R-21:

=======  ==================  ======  =======================  ============  ==============
flop     leaf                stub    leaf at tt / ss before   chain         stitch links
=======  ==================  ======  =======================  ============  ==============
edge0    clknet_leaf_217     20.1    119.3 ps / 0.182 ns      2             36.0 um
edge1    clknet_leaf_219     10.5    120.2 ps / 0.185 ns      3             22.8 um
edge2    clknet_leaf_77      4.6     122.5 ps / 0.188 ns      4             15.9 um
edge3    clknet_leaf_39      18.2    118.8 ps / 0.181 ns      4             17.8 um
=======  ==================  ======  =======================  ============  ==============

Rerouted with its stub, leaf 77 rose to 144.0 ps at tt, which is the block's
worst register clock slew on the changed layout (release 1.4: 132.1 ps); the
rule's 125 ps left room for the rise of about 24 ps that release 1.3 had
seen.

Mappings
--------

Each mapping was estimated before routing, and those that passed the estimate
were routed and timed by sign-off's checks on the changed layout (rows r17a
to r17d of the run table, each with its own output folder).

1. The flags joined the inverted beat data at each bit's load (a ``mux2``
   with an ``inv`` on two bits, ``nand2`` and ``and2`` on the other two), and
   each channel decoded its masked pixel and first pixel from window c's P4
   registers (five gates a channel). The estimate failed before routing:
   0.926 ns at ss on ``_03124_``, because the ``a221oi_2`` that drives bit 56's
   beat data at the load reached the nearest cluster 150 um away. The next
   mapping joins each flag at that gate's last input instead, which carries
   the other beats' terms from an ``a22o_4`` to the west and passes the
   clusters on its way.
2. 66 cells (13 repeaters), 125 nets, estimate 0.601 ns (r17a). Routing,
   frozen, equivalence, RTL, placement, antenna, clocks (132.1 ps) and
   electrical passed, but the worst data transition at ss was 0.724 ns on
   ``u_ahb_regs.transfer_q``, a single-drive flop that the ``ID`` logic
   tapped, setup fell from +0.699 to +0.587 ns on accumulator 1's
   intensity because the taps lengthened window 1's P4 valid and mask nets
   by about 270 um, and the goal on rerouted nets failed with 126 against
   125 listed. A copy of the changed DEF with release 1.4's fill put back
   gave 125, so the frozen check counts the fill as one net; the bound in
   ``signoff/cfe_eco.toml`` became the listed nets plus one, which make
   checks. The next mapping taps the accumulators' own decodes instead.
3. Each channel took the accumulator's masked-pixel and first-pixel nets
   (``nand2_4``, ``nand2_8``, ``and2_4``, ``inv_4`` or a buffered copy with
   a drive of 2 or more, found by their truth tables), three gates a channel:
   57 cells, 112 nets. Setup came back to +0.698 ns, but the electrical check
   failed on 6 pins of ``u_ahb_regs.transfer_q`` at 0.775 ns at ss (r17b),
   since the reroute of that net came out longer. The ``ID`` logic then took
   the read enable that gates the read data (an ``and3b_4``, transfer and not
   write) in place of the transfer and write registers.
4. 57 cells (12 repeaters), 111 nets, estimate 0.582 ns (r17c): electrical
   passed, with the worst pin at 0.741 ns at ss on a ``buf_2`` repeater that
   drove 412 um of the shared border term, 9 ps from the limit. The ``buf``
   budget went from 450 to 350 um, and the repeater search now tries every
   split of a net's loads with a ``buf4`` preferred and the driver's own
   cluster included, so the border term fans out as a tree: the decode's
   ``mux2`` drives channel 3 and a ``buf4`` beside it, which drives channel 2
   and a ``buf`` for channels 1 and 0.
5. 56 cells (11 repeaters), 110 nets, estimate 0.574 ns (r17d, commit
   3db65b8): the worst data transition on sign-off's parasitics is 0.639 ns
   at ss and 0.379 ns at tt, setup +0.698 ns, hold +0.135 ns, clock slew
   144.0 ps. This is release 1.5's mapping.

Estimate and extraction differed by up to 39% on the taps of the AHB-Lite
registers and by 5 to 15% elsewhere; the estimate uses the platform's met1
resistance and capacitance for every wire.

Checks of the change's own scripts
----------------------------------

``make eco-route-cases`` (on mapping 5) made the routing stage fail on a
dropped tie net (the router found twelve spare pins shut in by the tie net's
held wiring, ``DRT-0073``), on a listed trunk net (``listed net
clknet_0_pix_clk is a clock trunk net``) and on a dead end of a routed net
in ``tests/cases/eco_route/faults.log`` (``on routed nets: eco_inside``).
The estimate stopped mapping 1 (0.926 ns) and the first try of mapping 4's
budgets (6 pins over 0.65 ns). ``make eco`` failed with the bound on rerouted
nets set one too high. The window rows check stopped on the spoiled copy of
window 1.

Release 1.4's layout has 12 dead ends of its own (``check_wiring``), on
``clknet_6_18__f_pix_clk``, ``clknet_6_29__f_pix_clk`` and
``clknet_leaf_20_pix_clk`` near the core's north and south edges, which
release 1.4's sign-off passed. The routing stage's check was counting them
as the change's and now fails only on more faults than the released layout
has or on a fault of a routed net; the change leaves them as released.

Signing run
-----------

One ``make signoff`` in a fresh clone of commit 8a865ef with ``build/``
empty, at the default thread count, took 6,390 s (09:10 to 10:56). Make built
release 1.4 at four threads, and the fingerprint check passed::

    base fingerprint: pass, 477251 instances in 1983 rows and 8 macros equal release/base_fingerprint.txt
    eco plan: 56 cells (11 repeaters) on spares, 110 nets touched
    eco estimate: worst 0.574 ns at ss_100C_1v60 on 110 nets, 0 pins over 0.65 ns
    eco wiring faults: 24 fault lines in the log, none on the 110 routed nets
    SIGNOFF PASS cfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cfe-eco: 31 passed; not applicable: rebuilt, levels, faults
    eco estimate: worst 0.639 ns at ss_100C_1v60 on 110 nets, 0 pins over 0.75 ns
    eco estimate: worst 0.379 ns at tt_025C_1v80 on 110 nets, 0 pins over 0.75 ns

The mapping's edits equal those of the trial build byte for byte. Both
sign-off runs ran the kit's 236 KLayout rules with the density rules (3 of 3,
44 min each). The change's ``[frozen]`` check passed 7 of 7 and its goals 8
of 8 (``nets_rerouted`` 111 of 111), and its record 17 of 17. Every project
script passed on both layouts (make's status 0): floorplan check, clock
report at three corners with the read-port hold, trunk report 157 of 157,
trunk parasitics, scan shift, four-state check, grade check, and the
change's transitions.

==========================================  ==============  ==============
figure                                      release 1.5     release 1.4
==========================================  ==============  ==============
setup at ss, func / shift                   +0.698 / +3.116 +0.699 / +3.126
hold at ff                                  +0.135 ns       +0.136 ns
clock slew at the registers, tt             144.0 ps        132.1 ps
pix_clk insertion and skew, ss aged         2.852 / 0.452   2.851 / 0.452
read-port hold at ff (A-1)                  +0.073 ns       +0.073 ns
worst data transition at ss                 0.435 ns        0.435 ns
worst transition of the change's nets, ss   0.639 ns
power at the workload                       129.39 mW       129.33 mW
static drop                                 0.344%          0.343%
wire length                                 2,814,575 um    2,806,350 um
==========================================  ==============  ==============

After it, in the same clone: ``signoff run signoff/cfe_eco.toml --release``
passed (31 passed, 2,692 s), and ``make eco-handoff`` and ``make
eco-handoff-check`` wrote every view of release 1.5 from the changed database
and read it back (``handoff check: pass``). ``signoff run signoff/cfe.toml
--release`` was not run in this session. CI passed on faeb8bc in 856 s beside
the signing run.
