=============
Design review
=============

Before design work, the plan of ``cfe`` was reviewed by readers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show with a failing case. A second
review of the plan added the cases SR-1 to SR-5. When the first layout showed
that two rules of the plan could not be met as written and that one item of
the plan did not work, the plan was amended (A-1 to A-3). A reader who had no
part in the amendments then reviewed them in the same way (R-1 to R-3), and
the amendments as given here include those findings.

Each row gives the failing case, its severity, the fix or the reason for none,
the test or run that covers it, and the result. Bench runs (``test=NAME``) are
those of *cfe verification*. Runs r01 to r15 are the runs in the table of
*Runs*, and a result names the run that showed it. A result is open where no
run has shown it yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 24 20 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-01
     - serious
     - The fabric side toggled a request flag for each snapshot. A pixel
       reset after an even number of configuration writes left the
       synchronized flag at its reset value, so no snapshot was sent and
       ``of_ready`` stayed low until the next write. A fabric reset 30 ns
       after a write cleared the held word while the pixel side sampled it.
     - The pixel side requests every snapshot with a four-phase handshake,
       after its own reset and on every change that the fabric side signals.
       The hold register has no reset.
     - ``test=resets``: pixel reset after an even and after an odd number of
       commits, fabric reset 30 ns after a write.
     - passes, r06
   * - DR-02
     - serious
     - With a reset synchronizer on the bus side, a transfer whose address
       phase fell on the first two edges after the release of ``fab_rst_n``
       was lost and still answered OKAY.
     - ``fab_rst_n`` is the bus reset, released synchronously by the system
       and used without a synchronizer. Its recovery and removal are timed
       with the bus input delay.
     - ``test=ahb``: a read and a write at each of the first three edges after
       the release. Sign-off recovery and removal slack.
     - passes, r06
   * - DR-03
     - serious
     - A pixel reset in the middle of a record, followed by a whole record,
       looked to the event processor like one long record under one tag,
       because a pause and a cut looked alike.
     - ``ev_first`` marks the first beat of every record. A cut record is
       never resumed.
     - ``test=resets``: pixel reset at every beat position of a record, with
       the first and last beats paired by the receiver.
     - passes, r06
   * - DR-04
     - moderate
     - A snapshot applied at a tile start took effect in the life of another
       tile, because ingest and the pass handle one tile about 1,100 cycles
       apart. That tile was masked with the old ``k`` and counted with the new
       spot threshold and levels.
     - Ingest copies the configuration at ``of_first`` and keeps the copy with
       the bank and tag. The pass uses its bank's copy, and the record carries
       the copy's sequence number.
     - ``test=config``: commits at eight points of a tile's life, each record
       checked against the configuration whose sequence number it carries.
     - passes, r06
   * - DR-05
     - moderate
     - After a pixel reset the mean and deviation were 0, so every pixel above
       0 was masked. Mean 3,900, deviation 120 and ``k`` = 2.5 gave 4,200,
       which wrapped to 104 in 12 bits.
     - Mean and deviation are loaded from ``BG0`` to ``BG3`` after a pixel
       reset and on a restart. The threshold is formed in 17 bits and
       saturated at 4,095.
     - ``test=threshold``: first tile after a reset with programmed initial
       values, and saturating cases.
     - passes, r06
   * - DR-06
     - serious
     - Energy taken over the folded bins gave 1.0 for a 3/4 checkerboard, the
       same as a uniform tile, where the symmetric matrix gives 0.5.
     - The energy sum is ``2 C(i,i)^2`` plus ``C(i,j)^2`` over i < j, and
       contrast and homogeneity are defined on the symmetric matrix too.
     - ``test=texture``: uniform and checkerboard tiles against values typed
       from the specification.
     - passes, r06
   * - DR-07
     - serious
     - A record taken when the pass ended still held the previous tile's
       texture, since at ``G`` = 8 the reduction ends about 40 cycles later. The last sum of
       squares also lands two cycles after the last pixel.
     - A record is complete only when the last products and the whole
       reduction are in. The hold at the tile boundary counts a record still
       being assembled.
     - ``test=workload``: every field of every record against the model, tiles
       back to back.
     - passes, r06
   * - DR-08
     - moderate
     - The SRAM's model drives ``dout`` unknown just after every rising edge,
       and its Liberty has no arc from that edge. A macro clock earlier than
       its capture registers' clock starts the next precharge before the
       capture, and no timing check sees it.
     - Amended by A-1. The first fix, a window of 0 to 0.15 ns between each
       macro clock and its capture registers, is replaced by the hold check
       of A-1.
     - ``make clock-report`` as A-1 gives.
     - passes, r14 (as A-1)
   * - DR-09
     - serious
     - The ``dout1`` pins, which allow 27.56 fF (about 120 um of met3), lie on
       the outer macro edge, 179 to 375 um from a channel, so every ``dout1``
       net would break the pin's capacitance limit.
     - The outer strips get tapped rows, and every ``dout1`` net has its first
       buffer within 100 um of the pin. The route to the band is budgeted at
       about 1 mm with two or three buffers in the half cycle.
     - Placed and routed electrical check of every ``dout`` net. Half-cycle
       read slack per macro at placement.
     - worst ``dout`` net 21.11 fF, half-cycle slack 2.50 ns or more
       (estimates), r04. Electrical 19 of 19, r06
   * - DR-10
     - serious
     - The size limit of 74,000 cells lets a synthesis three times the planned
       size pass.
     - None. The limit is a ceiling against a runaway synthesis. The planned
       size is held by ``COOC_LEVELS``, set from the trial count, and placed
       cells are reported against 37,000.
     - Trial synthesis count per unit. Placed cells in the README.
     - 29,643 synthesized, 37,909 placed, r04
   * - DR-11
     - serious
     - The insertion and skew caps and the aging derates bind nowhere, since
       sign-off's latency and skew count registers alone and its constraint
       check asks only for 5% derates.
     - The project's clock report measures insertion and skew over every
       pixel-clock sink, the 16 macro clock pins included. The grade check
       confirms the derates of every mode and corner.
     - ``make clock-report``, ``make check-grade`` (in CI).
     - grade check passes, r06. Insertion and skew on the routed layout open
       (A-3)
   * - DR-12
     - moderate
     - Pair decode, bin select and an 11-bit ripple add in one cycle come to
       12.95 ns at ss with the derate, setup and uncertainty, against 12.5 ns.
     - Pair decode and bin select are registered as an increment of 0, 1 or 2
       per bin, so the loop holds only the add and the clear.
     - Placed timing of the bin loop at ss with the aging derate. Sign-off
       setup slack.
     - bin loop +6.248 ns placed, r04. Setup +0.477 ns, r06
   * - DR-13
     - note
     - The only 100 C view in the kit, that of the older 32x256 macro, gives
       5.9 to 7.8 ns of read delay, which would break the half cycle. The
       512x32 macro has only a typical view at 25 C.
     - None possible with the kit's views. Every SRAM path figure is reported
       as an estimate.
     - Documents and README.
     - every SRAM figure marked as an estimate
   * - DR-14
     - note
     - The 2% static drop per rail holds only with met4 straps across the
       band, not in the channels alone.
     - met4 straps across the band, the strips and the channels.
     - Sign-off ``ir``.
     - 0.047%, r06

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 8 26 24 20 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - SR-1
     - serious
     - A configuration written in two bus transfers can reach a tile half
       written.
     - Configuration registers are staged, and a write to ``COMMIT`` copies
       the whole set in one fabric-clock cycle.
     - ``test=config``: the second half of a configuration written more than
       a microsecond after the first, while a tile lands.
     - passes, r06
   * - SR-2
     - serious
     - An asynchronous pixel reset changes the handshake outputs between the
       neighbours' clock edges.
     - The assertion of the pixel reset is synchronized too, and the port
       registers are cleared through their D inputs.
     - Every bench run: ``of_ready``, ``is_start``, ``is_valid`` and
       ``ev_valid`` change only at a rising edge of ``pix_clk``.
     - passes, r06
   * - SR-3
     - moderate
     - The threshold was formed with the old ``k`` before ``of_first`` took the
       new copy.
     - The copy is taken at ``of_first``, before the threshold is formed.
     - ``test=threshold``: ``k`` changed between the background update and
       the next ``of_first``.
     - passes, r06
   * - SR-4
     - serious
     - The clock nets between the trunk taps and the last buffers escaped the
       double-width rule.
     - Amended by A-3. The rule covers every net of either tree whose loads
       are not all register or macro clock pins, found by connectivity.
     - ``make trunk-report`` as A-2 and A-3 give.
     - passes, r14: 177 of 177 trunk nets meet the rule (A-2)
   * - SR-5
     - serious
     - After a short pixel reset, an acknowledge from before the reset passed
       an old snapshot off as a new one.
     - The request stays low for 16 pixel-clock cycles after the reset and
       until the synchronized acknowledge is low.
     - ``test=resets``: 3 ns pixel resets just after a commit, over the phase
       of the two clocks.
     - passes, r06

Amendments
==========

The first full pass, a layout at ``COOC_LEVELS`` = 6 taken through sign-off
(r04 and r06), found that the window of DR-08 and the strict reading of exit
criterion 2 could not be met, and that the scripted clock trunk of the plan
broke a cap in every variant (r03). The amendments keep every requirement and
name what now covers each hazard.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - finding from the layout
     - amendment
     - covered by
     - result
   * - A-1 (amends DR-08)
     - 12 of 16 macro clock pins arrive 0.063 to 0.304 ns before their capture
       registers. The capture registers alone spread over 0.04 to 0.11 ns, so
       the 0.15 ns window left about 0.04 ns, less than one delay cell adds
       (0.2 to 0.35 ns at ss). The window's upper edge repeats checks that
       sign-off makes already.
     - The lower edge becomes a hold check on every register that captures a
       ``dout`` bit, taken as if ``dout`` changed at the rising edge of the
       macro clock. The relation, with its corners, is given in the
       specification's *Clock tree*. The upper edge is dropped, because the
       setup of the half-cycle read paths and the hold checks on the macro's
       inputs, which sign-off makes with the derated typical view, bound how
       late a macro clock can be.
     - ``make clock-report`` on the routed layout at ss with the aging derate
       and at ff with the aged capture clock, seen to fail once on a macro
       clock pin made early (``tests/cases/clock/early_macro_pin.tcl``).
       Sign-off setup and hold slack.
     - passes, r14: every capture register of the 16 macro ports holds,
       worst +0.366 ns at ss and +0.081 ns at ff with sign-off's parasitics;
       sign-off slack 48 of 48. The capture registers share a leaf buffer
       with their macro clock pin (r08).
   * - A-2 (amends exit criterion 2)
     - All 194 trunk nets carried the double-width rule on met3 and met4, but
       every one also had met1 and met2 wire: pin access of 0.3 to 10 um, and
       longer met2 runs between clock gates and the buffers beside them. A via
       stack down to a cell pin cannot avoid met1 and met2, so "none off met3
       and met4" needs a measure.
     - On a trunk net, met1 and met2 are allowed only as the access to each
       cell pin, the via stack and a landing no longer than the kit's pitch
       and via rules need to reach the net's own met3. The landing allowance
       is derived in *Floorplan and power grid*, *Clock tree*. A trunk net
       fails if it has no met3 or met4 wire, any longer met1 or met2 wire,
       met3 or met4 narrower than twice the minimum width, or a clearance on
       met3 or met4 to another net below twice the minimum spacing.
     - ``make trunk-report``: every trunk net with its layers, lengths,
       narrowest width and smallest clearance, with pin access listed apart.
     - passes, r14: 177 of 177 trunk nets pass, with the trunk drawn by
       script before global routing (r12); three router attempts had left 42
       of 150 failing (r09).
   * - A-3
     - The scripted root, centre buffer and taps broke the 3.5 ns insertion
       cap or the 0.6 ns skew cap in all five variants, because the tree
       builder balances neither the taps against one another nor gated
       branches against free ones.
     - The tree is built from the pin at the north middle. The trunk set is
       taken from the final netlist by connectivity: every net of either tree
       but those whose loads are all register or macro clock pins. The rule of
       A-2 is attached to that set after the last change to the trees and
       before routing. Insertion and skew are measured over every pixel-clock
       sink on the routed layout with extracted parasitics.
     - ``make clock-report`` and ``make trunk-report`` on the routed layout.
     - passes, r14: insertion 3.261 ns and skew 0.418 ns over every
       pixel-clock sink at ss with sign-off's ss parasitics, and the rule on
       the set (A-2).

Review of the amendments
========================

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 14 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R-1
     - serious
     - A-1 as first drafted compared plain arrivals with no margin. A macro
       pin made 0.046 ns late by a 0.35 ns delay cell passed it, yet with
       on-chip variation on the launch side, the aged capture clock and the
       0.05 ns hold uncertainty the relation is 0.07 to 0.12 ns short at ss
       and 0.07 ns short at ff, as large as the block's worst hold slack.
     - A-1 is a hold check with the grade's derates, credit for the common
       clock path, the register's hold time and the hold uncertainty, and it
       counts the delay from ``dout`` to the register.
     - as A-1
     - passes, r14
   * - R-2
     - moderate
     - A-2 as first drafted checked width and length alone. On met4 (0.92 um
       pitch) a signal on the next track leaves 0.47 um and two trunks on
       adjacent tracks 0.32 um, both legal in the kit and both below the
       0.60 um of the rule. A gate and a buffer 1.5 um apart could be joined on
       met2 alone, every piece within the landing allowance.
     - The trunk report gives the clearance on met3 and met4 and holds it to
       twice the minimum spacing. Each landing must reach the net's own met3,
       so a trunk net with no met3 or met4 wire fails.
     - as A-2
     - passes, r14: every trunk net keeps at least 0.60 um on met3 and met4
   * - R-3
     - moderate
     - The trunk set was taken by cell type when the tree was built. A delay
       cell added later for A-1 is of another cell family, so the 0.4 to
       0.8 mm net that feeds it from the band would get no rule and would not
       be reported.
     - The trunk set is taken from the final netlist by connectivity, in one
       query that both the flow and the trunk report use, and the rule is
       attached after the last change to the trees.
     - as A-3
     - passes, r14: the set of 177 nets includes the leaf buffers that the
       read capture adds after the tree and the copies that split a leaf

Amendments after release 1.1
============================

Release 1.1 was signed off. Two amendments prepare the block for changes
after release and ease no requirement.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - reason
     - amendment
     - covered by
     - result
   * - A-4
     - The tree was balanced on wire estimates before the trunk was drawn.
       With sign-off's ss parasitics the skew over every pixel-clock sink was
       0.555 ns against the 0.6 ns cap, and the clock report's own extraction
       gave 0.514 ns for the same layout.
     - After the trunk stage the leaf level is balanced once more on
       parasitics that include the drawn trunk, by changes that keep every
       trunk pin in place. Insertion and skew are judged on the routed layout
       with sign-off's ss parasitics. Skew is aimed at about 0.4 ns.
     - ``make clock-report`` on sign-off's own SPEF files; ``make
       trunk-report`` after the balance.
     - passes, r14: one balance after routing (31 leaf changes, 10 leaf nets
       routed again) on the extraction that sign-off makes; skew 0.418 ns and
       insertion 3.261 ns over every pixel-clock sink with sign-off's ss
       parasitics (0.555 ns and 3.083 ns in release 1.1), within the aim of
       about 0.4 ns and its bound of 0.45 ns. The first build missed the aim
       at 0.474 ns; the second took the leaf drivers into the clock buffer
       family and lowered the trunk's transition aim (r14).
   * - A-5
     - The base layers carried no spare cells, so any functional change after
       release would need a new base.
     - Clusters of spare gates, a scan flop, two diodes and a tie cell on a
       grid over the logic, FIXED and named ``spare_``. A later change is an
       engineering change order on the released database in metal and vias
       alone, with its own sign-off configuration and a ``[frozen]`` table.
     - ``make check-floorplan`` (in CI) counts the clusters and their cells;
       sign-off of the release with the spares in; the change's own
       sign-off.
     - passes, r14: 64 clusters of 16 cells (1,024, 2.6% of the placed
       cells against the plan's estimate of 1.5%, since every tile with a
       register gets one), every register within 145 um; the check fails on
       a layout without them

One reader who had no part in A-4 and A-5 reviewed them against the
requirements by working cases. It found no fault in structure, equivalence,
crossings, LVS, scan balance or tie-cell spacing from the spares as planned,
and four serious faults, folded in as below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 14 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R-4
     - serious
     - A balance after the trunk has no end: upsizing a leaf ``clkbuf_4`` to
       ``clkbuf_8`` moves its input pin, which lies on a trunk net, and a
       delay cell behind a leaf buffer makes that buffer's output a trunk
       net, so either needs the trunk drawn again. Judged before routing, the
       figure would not describe the routed layout. With 0.045 ns of margin,
       one spare flop hung on the latest leaf with a 150 um stub (about
       28 fF, about 0.06 ns at ss derated) breaks the cap.
     - One balance after the trunk, by register moves between leaf nets and
       swaps only where the input pin holds the trunk's contact. Delay cells
       and larger buffers only before the trunk, on its planned lengths. The
       trunk is not drawn again. Judged on the routed layout with sign-off's
       ss parasitics; a miss is a pending item.
     - ``make clock-report`` on sign-off's ss SPEF after the single balance
     - passes, r14: 0.418 ns after the single balance leaves 0.182 ns
       under the cap, about three times the stub of the failing case and
       near the aimed 0.2 ns; the trunk was not drawn again
   * - R-5
     - serious
     - Four new record bits need four flops from four clusters. Left with
       scan enable and scan input tied low, they would leave the changed
       logic unscanned, against the full-scan requirement.
     - A change that uses a spare flop stitches it into the nearest chain in
       the same metal change. The chain grows by one flop, well inside the
       10% balance, and the shift simulation covers it.
     - spare mix here; the next release's change and its shift simulation
     - mix in place, r14: one scan flop of the chains' type per cluster,
       its inputs tied low; the stitching is the next release's change
   * - R-6
     - serious
     - At a 212 um cluster pitch the change's nets run 200 to 300 um. Past
       about 91 um of met1 or met2 into a flop's ``D`` pin, or about 40 um of
       met3, a segment that reaches its driver only through a higher layer
       breaks the antenna ratio, and a diode inserted by antenna repair is a
       base-layer cell that the ``[frozen]`` check would fail.
     - Two unconnected antenna diodes per cluster. A change repairs antennas
       only with these and by layer changes.
     - spare mix here; the next release's change
     - mix in place, r14: two unconnected ``diode_2`` per cluster; used by
       the next release's change
   * - R-7
     - serious
     - The ``[frozen]`` start is the database that make rebuilds. If a tool
       has changed since release, spare positions or fill differ from the
       released masks and the base-layer check still passes. Listing used
       spares as exceptions lets a resized or moved spare pass.
     - Each release commits a fingerprint of its base layers (every
       instance's master, origin and orientation, fill and taps included).
       The change's build compares its rebuilt base with it before any edit
       and stops on a difference. A used spare keeps its master and place,
       and the ``[frozen]`` table lists no exceptions.
     - ``make base-fingerprint-check``, seen to fail on a moved cell
       (``tests/cases/base/moved_cell.sed``); the next release's change
     - in place, r14: the fingerprint of release 1.2 is committed in
       ``release/base_fingerprint.txt``; the comparison of a rebuilt base is
       the next release's change

Release 1.3 change
==================

Release 1.2 was signed off with 64 spare clusters and a committed base
fingerprint. The first change after release uses them and eases no
requirement.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - reason
     - amendment
     - covered by
     - result
   * - A-6
     - A clipped pixel (4,095) makes a channel's intensity, sum of squares
       and peak understate the cell, and the record does not say so, since
       its peak counts masked pixels only.
     - Bit 60 + c of the header beat flags a tile with any pixel of channel
       c at 4,095, masked or not, and ``ID`` bits 3:0 give the revision, 1
       from release 1.3. Made as a metal-only change on release 1.2's routed
       database: twelve spare flops and their logic, its own sign-off
       configuration with a ``[frozen]`` table and no exceptions.
     - bench runs ``test=clipped`` and ``test=clipped_resets`` on the patched
       RTL; the change's sign-off and every project script on the changed
       layout
     - bench and mutants pass on the patched RTL; equivalence, frozen base
       layers and every project script pass on the changed layout (r15).
       The change's sign-off is open on the data transition (R-10 and
       ``signoff/pending``)

One reader who had no part in A-6 reviewed it against the requirements and
the released design by working cases. It found the RTL change sound, and four
serious faults and one minor one in the way it was to be made.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 14 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R-8
     - serious
     - Leaves chosen by room under the 0.40 ns ss clock transition alone. A
       leaf is bound by sign-off's 150 ps clock slew at the register pins at
       tt (143.9 ps in release 1.2), and a spare flop on a 150 um stub takes
       a ``clkbuf_4`` leaf to about 220 ps at tt and delays its sinks by about
       0.11 ns against 0.182 ns of skew margin.
     - Leaf first, flop second: each new register takes a leaf with room
       under both limits (at most 125 ps at tt and 0.36 ns at ss) whose
       latency is at least 0.04 ns below the latest sink, through a stub of
       at most 40 um, and the spare flop nearest that leaf. ``clipped_q`` of
       channel 3 found no gated accumulator leaf in reach and stands on an
       ungated leaf with the valid bit as its enable.
     - sign-off's clock checks and ``make clock-report`` on the changed
       layout
     - passes, r15: stubs of 5 to 36 um; insertion 3.268 ns and skew
       0.420 ns over 8,620 register and 16 macro clock pins (3.261 ns and
       0.418 ns in release 1.2); 0 clock pins over 0.40 ns at ss. With a
       bound of 135 ps (r15e) one leaf routed again came out at 158.3 ps at
       tt against sign-off's 150 ps, which set the 125 ps bound
   * - R-9
     - serious
     - Held wiring gets only the kit's spacing from the trunk, so a new met4
       wire beside a trunk run lands 0.47 um away, below the 0.60 um
       clearance, and the trunk report fails on the changed layout.
     - The change's routing and its antenna layer changes draw the trunk
       stage's bands beside every trunk shape on met3 and met4 and remove
       them afterwards.
     - ``make trunk-report`` on the changed layout
     - passes, r15: 177 of 177 trunk nets; the nearest new wire to a trunk
       shape is 0.9 um
   * - R-10
     - serious
     - ``ev_data[63:60]`` were constant in release 1.2 and hang on tie
       cells. Once they switch, a flop or gate driving a pin fails the
       electrical check, and the east end of the band has only two clusters
       in reach of those pins.
     - Port drivers counted in the change: a spare ``buf`` where one stands
       within 450 um of the pin, else an inverter pair (``nand2`` wired as an
       inverter, then ``inv``). Three pins are driven from the cluster at
       (2,993, 1,367) um and one from (2,993, 771) um.
     - sign-off's electrical check
     - port buffers pass, r15. The transition limit is open: 84 pins over
       0.75 ns at ss on 16 change nets and 6 released nets that the change
       taps, because the buffer kinds of the spare clusters between the
       accumulators, the record buffer and the east pins are used up
       (``signoff/pending``)
   * - R-11
     - serious
     - Release 1.2 was built and fingerprinted at four threads and the
       default count is eight, so a plain ``make signoff`` would rebuild a
       different placement and the fingerprint comparison would stop the
       change.
     - The fingerprint records the base build's thread count, and make
       builds every base stage at that count whatever ``THREADS`` says.
     - the clean ``make signoff`` at the default count reaching the change
     - passes, r15: the base rebuilt at the default count matched the
       committed fingerprint and the change was built on it
   * - R-12
     - minor
     - The ``ID`` gate planned in the south strip would need a new net of
       about 450 um through the middle gap beside the fabric clock's trunk.
     - The ``ID`` logic uses the band cluster beside the AHB-Lite registers
       and cuts the read-data net ahead of its port buffer.
     - the change's list of touched nets
     - passes, r15: the eight gates stand in the band cluster at (1,552,
       771) um beside the AHB-Lite registers, with an ``and2`` and eight
       buffers in the band clusters west and south of it; the read-data net
       of bit 0 is cut ahead of its port buffer, and no new net runs to the
       south strip

The change also gives the results of R-5 to R-7. Every used spare flop is
stitched between the chain neighbours nearest it (both links together 15 to
87 um), so the pixel chains hold 1,230 to 1,233 flops (1,229 to 1,230 in
release 1.2), and the scan shift simulation runs through every chain on the
changed layout (R-5). No antenna repair needed a spare diode: layer changes cleared every
violation (R-6). The rebuilt base matched the committed fingerprint before the
first edit, and the ``[frozen]`` check found no base-layer change with no
exception listed (R-7).

Release 1.4
===========

Release 1.3's metal-only change is not signed off: the data transition
check stays open on 84 pins at ss. The flags go into a base-layer revision,
which eases no requirement.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - reason
     - amendment
     - covered by
     - result
   * - A-7
     - The spare clusters around release 1.3's change ran out of
       buffer-capable cells (89 of its 191 spare cells are repeaters), and no
       cluster stood between x = 2,374 and 2,993 um north of the band's
       middle, so the change could not meet the 0.75 ns data transition, and a
       metal-only change cannot add a buffer.
     - Release 1.4: the flags and ``ID`` revision 2 built from RTL through
       the whole flow on release 1.2's outline and pins, with 18-cell
       clusters of four buffers over every part of the core with rows:
       registers within about 150 um, signal pins within about 200 um, every
       row point within about 300 um, about 3% of the placed cells.
     - sign-off of release 1.4 from one clean ``make signoff``; the floorplan
       check's reaches and share; the bench on the merged RTL
     - passes, r16: sign-off passes with the pending list empty; 61 clusters of
       1,098 cells, 2.95% of the placed cells, registers within 146.5 um,
       signal pins within 192.5 um, row points within 292.6 um

The record buffer's copy of the flags was taken out, because no case at the
ports needs it. ``record_take`` is high in one cycle T, in which ``full_q``
and ``ev_valid_q`` are both low. At the edge that ends T, ``full_q`` rises and
``fetch_q`` becomes 0, so ``load`` is high in T+1 and beat 0 enters
``ev_data_q`` at the edge that ends T+1. A header that waits for ``ev_ready``
is already in ``ev_data_q``. The next pass starts no earlier than T, since
``cfe_pass_ctrl`` starts a pass only when no result is pending or on
``record_take``. Its first pixel passes ``start_next_q``, the position count,
``window_valid_q``, ``valid_p2_q``, ``valid_p3_q`` and ``result_valid_q``,
and reaches ``cfe_accum`` in T+6, so ``clipped_q`` first changes at the edge
that ends T+6, five edges after beat 0 is loaded. The previous pass's last
pixel comes before ``accum_valid`` and so before the take. The accumulators'
flags are therefore the same at the take and at the header's load, and the
header reads them directly. The testbench checks the ordering at the ports
in every run: each record's header must be offered before the first
image-store beat of the next pass, which leaves one cycle after that pass's
first pixel reaches the accumulators. The smallest margin was five cycles in
every run with passes back to back. With the header loaded seven cycles
after the take in a scratch copy of the RTL, 11 of the 12 runs failed that
check.

One reader who had no part in A-7 reviewed it against the requirements and
the released design by working cases. It found four serious faults and three
minor ones, folded into the plan as below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 14 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R-13
     - serious
     - The flow would not hold release 1.2's footprint. The IO placer puts
       each pin next to its placed cells, so ``ev_data[63:60]``, driven from
       now on, move with their neighbours. The outline script derives 710.80
       rows from the cell area: 0.54% less area gives 710 rows and moves the
       macro rows and every pin, and 1.26% more gives 712 rows and a die over
       the 6,036,000 um2 goal.
     - The outline takes release 1.2's core and die, and the utilization on
       it is measured. Every signal pin is placed at release 1.2's layer,
       place and size from a committed table, and the IO placer places none.
     - sign-off's ``[frozen]`` check; the floorplan check's outline lines
     - passes, r16: ``[frozen]`` 4 of 4; die and core equal the pin table;
       utilization on release 1.2's core 45.98%; the IO placer placed no
       pin
   * - R-14
     - serious
     - A committed DEF of release 1.2's die and pins is a layout file from
       another build and has no rows, so the frozen outline item could not
       compare the core; written at release 1.2's own commit it would come
       from an eight-thread build, whose pins differ from the signed
       four-thread release.
     - The pin table is the committed record, written once by
       ``scripts/pin_table.py`` from release 1.2's base as release 1.3's
       commit rebuilt it at four threads, with the fingerprint equal. Make
       writes the frozen start DEF (die, rows, macros, pins) into ``build/``.
     - the run record's table comparison; sign-off's ``[frozen]`` check
     - passes, r16: the table equals release 1.2's rebuilt base (fingerprint
       equal, DEF sha256 40b1a8d42fca6c8d) in its die, core, 8 macros and
       362 signal pins; ``[frozen]`` 4 of 4 against the start DEF
   * - R-15
     - serious
     - "An integration that took release 1.2 takes release 1.4 unchanged" is
       false for the clock and for test. The tree is built again, so release
       1.2's 3.261 ns insertion will not recur, and the chip balances its
       interfaces to it. Chains are stitched again by location, so chain
       order and patterns change.
     - The claim is the footprint only. The integration notes give release
       1.4's insertion beside release 1.2's and say that the chip's balance,
       interface timing and scan patterns take release 1.4's figures and
       views.
     - the integration notes' figures
     - done, r16: insertion 2.851 ns at ss (release 1.2: 3.261 ns), skew
       0.452 ns, sign-off's mean register arrival 2.351 ns; *cfe
       integration*, *Clocks and insertion delay*
   * - R-16
     - serious
     - Release 1.3's change scripts kept at the head, with its patches and
       configuration gone, would be code that no make target runs.
     - The scripts, patches, configuration, make rules and CI groups that
       only release 1.3's change used leave the head. The README names the
       commits at which releases 1.2 and 1.3 stay buildable and the thread
       count that each needs.
     - the head's contents
     - done: ``eco/``, the change's six flow scripts, its routing hook and
       test case, ``signoff/cfe_eco.toml``, the ``eco*`` make targets and
       the change's CI group are gone
   * - R-17
     - minor
     - The main configuration would keep the allowance for
       ``ev_data[63:60]`` as constant outputs, whose reason is false once the
       bits switch.
     - The allowance goes.
     - sign-off's structure and electrical checks
     - passes, r16: no constant-output allowance; structure 7 of 7 and
       port buffers on every output
   * - R-18
     - minor
     - Software written to "revision 1 carries the flags" would misread
       revision 2. The spare flop's 60 um was a mapping budget, not a
       measurement.
     - The interface says that the header carries the flags when the
       revision is 1 or more. The plan calls the 60 um a budget.
     - the interface's ``ID`` register
     - done: *cfe interface*, ``ID`` register; the floorplan document calls
       the 60 um a budget
   * - R-19
     - minor
     - A spare plan sized by buffers alone: the first change was also held by
       the clock (6 ps of room under 150 ps at tt forced a 125 ps leaf
       bound), a register distance widened to 200 um puts fewer spare flops
       in reach of a leaf, and the strips hold the port-1 capture regions,
       not ``dout1`` buffers.
     - Registers stay within about 150 um of a cluster; the tree is aimed at
       about 135 ps of leaf slew at tt; clusters keep clear of the capture
       regions and of the channels, where the captured data's buffers stand.
     - the floorplan check; sign-off's clock slew and the clock report
     - passes, r16: registers within 146.5 um; clock slew at the registers
       132.1 ps at tt (release 1.2: 143.9 ps); no cluster in a capture
       region or a channel

Release 1.5
===========

Release 1.4 is signed off, and no metal-only change had closed on the block
before it. The next product field goes in as a metal-only change on release
1.4's routed layout, which eases no requirement. The layout carries metal
fill, so sign-off runs the kit's density rules on both layouts from this
release on.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - reason
     - amendment
     - covered by
     - result
   * - A-8
     - The event processor must tell objects cut by the tile's border from
       whole ones, and release 1.4's spare plan, sized by release 1.3's
       change, had not carried a change.
     - Release 1.5: an edge flag per channel in bit 56 + c of beat 0 (any
       pixel of channel c on row or column 0 or 31 with its dilated mask
       set), ``ID`` revision 3, made as a metal-only change on release 1.4's
       routed database under the release 1.3 procedure and signed with its
       own configuration and ``[frozen]`` table.
     - one clean ``make signoff`` signing release 1.4 and the change, density
       included; the bench on the patched RTL; the change's hand-off
       read-back
     - passes, r17: ``make signoff`` gives SIGNOFF PASS for release 1.4 and the change, density included; the change's hand-off reads back

One reader who had no part in A-8 reviewed it against the requirements, the
released RTL and runs, and release 1.3's change scripts by working cases. It
found three serious faults and one minor one, folded into the plan as below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 14 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R-20
     - serious
     - Bits 59:56 are not free outside beat 0. Beats 3 + 3c carry ``S_hom``
       in bits 59:41, often above 65,535, and ``ev_data_q[59:56]`` and their
       port buffers exist since release 1.2. Four new flops and port drivers
       would give ``ev_data[56..59]`` two drivers or drop ``S_hom[18:15]``,
       and a term at the register's D pin gated by the beat-0 decode alone
       would let the port follow ``edge_q`` after a pixel reset while
       ``ev_valid`` is low.
     - Only beat 0 carries the flags. Each flag joins its bit's beat data
       ahead of the existing register's load: the layout's load is an
       ``o21ai`` fed by an ``a221oi`` whose last input carries the other
       beats' terms from the west, and the flag, gated by the beat-0
       decode, is ORed into that input (an ``and2`` and ``or2``, or
       ``nand2``, ``inv`` and ``nand2``). In beat 0 every other term is low,
       so this is the multiplexer of the plan. No flop or port driver is
       added.
     - bench runs ``flags`` and ``flag_resets`` (texture beat with ``S_hom``
       at or above 65,536, ``ev_data`` held while ``ev_valid`` is low after
       a pixel reset); sign-off's ``rtl`` and ``equiv`` on the changed layout
     - passes, r17: bench runs pass on the patched RTL, mutants 30 of 30; sign-off ``rtl`` and ``equiv`` pass on the changed layout
   * - R-21
     - serious
     - Leaf room. Rerouting a leaf with a 19 um stub raised one of release
       1.3's leaves by 24.2 ps at tt, more than the 17.9 ps between release
       1.4's worst leaf (132.1 ps) and the 150 ps limit.
     - Release 1.3's leaf rule stands: a leaf takes a new flop only at
       most 125 ps at tt and 0.36 ns at ss on release 1.4's parasitics,
       through a stub of at most 40 um. ``edge_q`` needs no enable, so it
       sits on ungated pixel-clock leaves, and the RTL patch puts it on
       the ungated clock.
     - sign-off's ``clocks`` check and the clock report on the changed
       layout
     - passes, r17: leaves at 118.8 to 122.5 ps before; worst register clock slew 144.0 ps at tt after the change (leaf 77), skew 0.452 ns, insertion 2.852 ns
   * - R-22
     - serious
     - A border decode at the pass controller is three pixels early, since
       its row and column lead P4 by three cycles. Raw mask at rows 10 to 12
       of column 31 would leave the flag clear, and a raw mask at (29, 29)
       alone would set it.
     - The border is decoded from the P4 registers. The four windows'
       ``result_row_q`` and ``result_col_q`` are copies (same inputs, clock,
       no reset, no enable), so one decode of window 3's copy serves every
       channel, and the RTL patch says so. The decode uses the co-occurrence
       unit's own "row not 0" and "column not 0" terms and decodes row and
       column 31 in spares.
     - bench cases of raw mask at rows 10 to 12 of column 31 and at (29, 29)
       alone, each channel alone, corners and the last pixel; the bench
       check that the four windows' copies agree, in the project's own
       simulator runs
     - passes, r17: the two cases give 1 and 0 as specified; ``make eco-window-rows`` finds the copies equal in all twelve runs
   * - R-23
     - minor
     - The ``ID`` bit needs more than one gate. ``ahb_hrdata`` is the read
       word gated by a read transfer, and bit 0 gathers bit 0 of every
       register. Release 1.3's mapping spilt into a second cluster.
     - Eight gates in one cluster's mix beside the AHB-Lite registers, on
       the read enable that gates the read data (a strong ``and3b_4``), cut
       into the read-data net ahead of its port buffer.
     - the mapping report (one cluster); the trunk report on the changed
       layout
     - passes, r17: eight cells in cluster 29_61; trunk report 157 of 157 on the changed layout

Release 1.6
===========

Release 1.5 is signed off, but three rules of *cfe interface* do not hold at
its ports. Each needs a change of the RTL, so release 1.6 is built through the
whole flow on release 1.2's footprint, as release 1.4 was, rather than made as
a second metal-only change. It eases no requirement.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 22 18

   * - id
     - reason
     - amendment
     - covered by
     - result
   * - A-9
     - At the third rising edge after ``pix_rst_n`` asserts, ``run`` is low but
       the record buffer, the fetch count and the pass controller are reset
       only after that edge. The record unit's load and the image-store tag's
       load did not include ``run``, so ``ev_data`` took a beat never offered
       (with a beat taken at the second edge, or a header due at the third)
       and ``is_tag`` a tag with no ``is_start``, while both must keep their
       values through a reset.
     - Both loads wait for ``run`` (``run & full_q & ~ev_valid_q`` and
       ``run & start_next``). ``ev_data`` and ``is_tag`` are the only
       pixel-clock outputs that keep their values through a reset.
     - bench ``+test=reset_take`` (every beat position, a header loaded at
       the third edge with no beat taken, and the tag with ``is_start`` due
       at the third edge), which fails on release 1.5's RTL
     - passes, r18: the run of ``+test=flag_resets,reset_take`` passes in sign-off's bench and gate-level runs; release 1.5's RTL fails it on all three cases
   * - A-10
     - The committed restart flag toggled on each restart commit, and ingest
       reloaded the background when a tile's copy of it differed from the
       tile started before. An even number of restart commits between two
       tile starts left it as it was, so the reload that software asked for
       was lost, and the masks and every feature of the next tiles rested on
       the running background.
     - A restart commit is a request that the configuration crossing keeps
       until the hold register takes it, that the snapshot register keeps
       until a tile's configuration copy takes it, and that the copy keeps
       until a tile start uses it. A fabric reset drops a request that the
       hold register has not taken, with its set.
     - bench ``+test=restart`` (one to four restart commits before a tile,
       waited for and in consecutive transfers, and a tile after with no
       restart), the bench's own reference and the model on the new rule
     - passes, r18: the run of ``+test=threshold,restart`` passes; release 1.5's RTL gives area 557 where 1,001 is due after two and four restart commits
   * - A-11
     - Ingest counted a beat as taken at an edge whenever ``of_ready`` was
       high. With 511 beats received, a cycle of ``of_ready`` high and no
       beat gave 512 and dropped ``of_ready``, and the next cycle raised it
       again, so an object finder that presents beats only on alternate
       cycles never got beat 511 taken and the tile never landed.
     - The count adds the beat taken at the edge (``of_valid & of_ready``),
       which keeps the bound of 512 beats. ``of_ready`` stays a register
       output.
     - bench ``+test=cadence`` (beats presented on even cycles, odd cycles
       and one cycle in four, with a bounded wait)
     - passes, r18: the run of ``+test=malformed,cadence`` passes, both tiles landing at every cadence; release 1.5's RTL lands none
