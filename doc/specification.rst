=====================================
cfe: per-cell feature extractor
=====================================

The block ``cfe`` takes the 32 x 32 pixel tile of every cell that the object
finder detects, stores it in one of two SRAM banks, and processes it from that
bank while the next tile lands in the other. Each tile has four 12-bit channels
and a 16-bit tag. For every tile the block sends a feature record to the event
processor and the tile's pixels with their dilated masks to the image store.
Software configures it over AHB-Lite on the fabric clock.

The block is one flat level on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It is closed for the long-life
grade at 80 MHz on the pixel clock. A tile takes at most 1,100 pixel-clock
cycles in sustained operation, which is about 72,000 cells per second.

Ports, registers, the record layout and the ordering rules at every port are
given in the interface document (*cfe interface*). This document gives the
function, the memories, the clocks and resets, the floorplan and the budgets.

Function
========

Tile transfer
-------------

A tile is 512 beats in raster order. Beat ``n`` carries pixels ``2n`` and
``2n+1`` of the tile, that is row ``n / 16`` and columns ``2 (n mod 16)`` and
``2 (n mod 16) + 1``, for all four channels. ``of_first`` marks beat 0 and
carries the tag, and ``of_last`` marks beat 511.

Ingest accepts a tile only when it is well formed: ``of_first`` on beat 0,
``of_last`` on beat 511 and on no earlier beat, and no ``of_first`` after
beat 0. Every other case drops the tile, counts it in ``DROPS`` and leaves the
background unchanged:

=========================================  =======================================
case                                       outcome
=========================================  =======================================
``of_first`` before beat 511 is reached    open tile dropped, new tile starts
``of_last`` on beat 0 to 510               tile dropped, ingest waits for ``of_first``
beat 511 without ``of_last``               tile dropped, beats discarded until ``of_first``
beat without ``of_first`` and no open tile discarded, not counted
=========================================  =======================================

A dropped tile produces no record and no image-store beats. Its bank is
written again by the next tile.

Background and threshold
------------------------

Each pixel is compared with a per-channel threshold, and the raw mask bit is
set where the pixel is strictly greater than the threshold. For channel ``c``
the threshold of a tile is

``T = min(4095, M + floor(k x D / 16))``

where ``k`` is the channel's unsigned 4.4 multiplier from the tile's
configuration copy, and ``M`` and ``D`` are the running border mean and mean
absolute deviation. The sum is formed in 17 bits and saturated, so it never
wraps. With ``M`` = 3,900, ``D`` = 120 and ``k`` = 2.5 the threshold is 4,095.

The border is the 124 pixels of row 0, row 31, column 0 and column 31. While a
tile lands, ingest forms for each channel the border sum ``S`` and the sum of
absolute differences ``A = sum |p - M|``, using the ``M`` with which that tile
is thresholded. When a tile is accepted the running values are updated:

- ``m = floor(528 x S / 65536)`` and ``d = floor(528 x A / 65536)``, which
  divide by 124 within 0.1% and keep ``m`` below 4,096;
- ``M := M + floor((m - M) / 2^s)`` and ``D := D + floor((d - D) / 2^s)``,
  where ``s`` is ``bg_shift`` of the tile's configuration copy (0 to 7) and
  the division floors toward minus infinity.

``M`` and ``D`` are loaded from the configuration's initial values
(``BG_INIT``) at the ``of_first`` of the first tile after a pixel reset, and
at the ``of_first`` of the first tile whose configuration copy carries a
restart that the previous tile's copy did not carry (the restart flag toggles
on every restart command). A first tile is therefore never thresholded at
zero.

The tile's configuration copy is taken at ``of_first``, before the threshold
is formed. Ingest holds ``of_ready`` low for the cycles in which it reloads
``M`` and ``D`` and forms the threshold, then compares beat 0 and every later
beat of the tile with that threshold.

Memories
--------

Bank ``b`` of channel ``c`` is the instance ``u_sram_b{b}c{c}`` of the wrapper
``cfe_sram``, so one macro holds one tile of one channel. The word address is
``row x 16 + word``, equal to the beat number. A word holds two pixels with
their raw mask bits:

==========  ===================
bits        content
==========  ===================
11:0        pixel ``2w``
12          raw mask of ``2w``
15:13       zero
27:16       pixel ``2w+1``
28          raw mask of ``2w+1``
31:29       zero
==========  ===================

Ingest writes every beat through port 0 of the four macros of its bank, all
four byte lanes enabled. The pass reads the other bank through both ports:
row ``r`` on port 0 and row ``r+1`` on port 1. ``cfe_bank_ctrl`` owns the
ping-pong state and gives port 0 of each macro to ingest or to the pass. A bank
is free (ingest may write it), full (its tile has landed), or in use by the
pass. Ingest writes a free bank only, and tiles are passed in the order in
which they landed. A bank is freed when the pass has read its last word.

Processing pass
---------------

The pass moves one pixel per channel per cycle in raster order, 1,024 cycles
for a tile with no gap. It reads one word per port every second cycle, except
that the first two words of a row are read on consecutive cycles, and keeps
row ``r-1`` in a previous-row buffer. Pixels outside the tile have mask 0 and
take no part in comparisons.

For centre pixel ``p(r, x)``:

- the dilated mask ``dm(r, x)`` is the OR of the raw masks of the 3 x 3
  neighbourhood that lies inside the tile;
- it is a spot when ``dm(r, x)`` is 1, ``p(r, x)`` is strictly greater than
  the channel's spot threshold, and strictly greater than each of its
  neighbours inside the tile;
- it is quantized to level ``q = min(G-1, max(0, p - offset) >> shift)``, with
  ``offset`` and ``shift`` from the channel's ``QUANT`` register and ``G`` =
  ``COOC_LEVELS``.

Accumulators
------------

Each channel's accumulator sums over the pixels with ``dm`` = 1:

=================  =====  =================================================
result             bits   definition
=================  =====  =================================================
area               11     count of pixels
intensity          22     sum of ``p``
sum of squares     34     sum of ``p^2``, by a two-stage 12 x 12 multiplier
peak               12     largest ``p``, 0 when no pixel is masked
spots              10     count of spots
=================  =====  =================================================

Co-occurrence
-------------

Each channel has a folded co-occurrence matrix of ``G (G+1) / 2`` bins of 11
bits, bin ``(i, j)`` with ``i <= j``. For each pixel the unit counts the pair
with its left neighbour and the pair with its upper neighbour, where both
pixels of the pair have ``dm`` = 1, into bin ``(min(q1, q2), max(q1, q2))``.
Up to two pairs can hit one bin in a cycle, so pair decode and bin select are
registered as a 2-bit increment per bin, and the loop through a bin register
is the 11-bit add and the clear. The pair count ``N`` is at most
2 x 32 x 31 = 1,984, which fits 11 bits.

After the pass the unit reads and clears every bin, one bin per channel per
cycle, and forms three sums over the folded counts ``C(i, j)``:

================  =====  =====================================================
sum               bits   definition
================  =====  =====================================================
``S_con``         18     sum over i < j of ``C(i,j) (j-i)^2``
``S_en``          23     sum over i of ``2 C(i,i)^2`` plus sum over i < j of ``C(i,j)^2``
``S_hom``         19     sum over i <= j of ``C(i,j) W(j-i)``
================  =====  =====================================================

``W(d) = round(256 / (1 + d))``: 256, 128, 85, 64, 51, 43, 37, 32, 28, 26 for
``d`` = 0 to 9. The symmetric matrix holds ``2 C(i,i)`` on the diagonal and
``C(i,j)`` at both ``(i,j)`` and ``(j,i)``, with total ``2N``. The event
processor forms the textures of the symmetric matrix as

- contrast = ``S_con / N``,
- energy = ``S_en / (2 N^2)``,
- homogeneity = ``S_hom / (256 N)``.

A tile whose pairs all fall in one diagonal bin gives energy 1.0. A 3/4
checkerboard, whose pairs all fall in one off-diagonal bin, gives 0.5.

Records and image-store beats
-----------------------------

Every accepted tile gives one record of 13 beats on the event-processor port
and 1,024 beats on the image-store port. The image store books its slot on
``is_start``, which is high for one cycle when the pass issues its first read
address. The first beat follows exactly 5 cycles later, and the rest follow on
consecutive cycles. The latency may not exceed 7 cycles.

A record is complete when the accumulators' last products and the whole
co-occurrence reduction are in. Only then is it moved into the record buffer,
which holds one record, and ``ev_valid`` raised. The pass of the next tile
starts when its tile has landed, the reduction has cleared the bins, and the
previous record has been moved into the record buffer. A record that the event
processor does not take therefore holds the following pass at the tile
boundary, never inside a pass.

With the object finder always valid and the event processor always ready, a
tile takes 1,024 pass cycles, the pipeline tail and ``G (G+1) / 2`` reduction
cycles, about 1,072 cycles at ``G`` = 8 and 1,091 at ``G`` = 10.

Pass pipeline
-------------

The pipeline from read address to image-store beat, in pixel-clock cycles:

=====  =============================================================
stage  work
=====  =============================================================
P0     read address registered at the macro pins, ``is_start``
P1     macro read, data after the falling edge, captured at the end of
       the cycle with only buffers before the capture register
P2     bank select, unpack, shift into the window
P3     dilation, local-maximum test
P4     channel result register
P5     image-store beat register at the east edge
=====  =============================================================

Accumulators and co-occurrence take the channel result of P4.

Configuration
=============

Software writes the configuration registers, which are staged, and then writes
``COMMIT``. The commit copies every staged register into the committed set in
one fabric-clock cycle and advances the 8-bit sequence number, so that a
configuration spread over several registers never reaches a tile half written.
A commit with the restart bit also toggles the committed restart flag.

The pixel side holds a snapshot of the committed set. It requests one after
its own reset and whenever the fabric side signals a commit or a fabric reset,
with a four-phase handshake through two-flop synchronizers:

1. The pixel side raises ``req``.
2. The fabric side sees ``req``, loads the hold register from the committed
   set, clears its change flag and raises ``ack``.
3. The pixel side sees ``ack``, captures the hold register into its snapshot
   and drops ``req``.
4. The fabric side sees ``req`` low and drops ``ack``.

The hold register has no reset, so a fabric reset in mid-handshake cannot
change it while the pixel side samples it. After a fabric reset the fabric side
serves no request until it has seen ``req`` low, and the pixel side abandons a
request that gets no acknowledge within 256 cycles and requests again. After a
pixel reset ``req`` stays low for 16 pixel-clock cycles (ten fabric-clock
periods) and until the synchronized ``ack`` is low, so an acknowledge from
before the reset is never taken for a new one.

Ingest takes a copy of the snapshot at each tile's ``of_first`` and keeps it
with the tile's bank and tag. The pass uses its bank's copy for the spot
thresholds and quantization, and the record carries the copy's sequence
number, so one tile never mixes two configurations. Ingest accepts no beat
until a snapshot taken after the last pixel reset has arrived.

Status returns the same way: the fabric side requests, the pixel side loads its
status hold register, and the fabric side captures it. The fabric side repeats
this continuously, so status registers lag the pixel side by about ten
fabric-clock cycles in steady operation, and by up to 300 after a pixel reset
that cuts a status handshake.

Clocks and resets
=================

============  ========  =============================================
clock         period    use
============  ========  =============================================
``pix_clk``   12.5 ns   all pixel logic and the macros; 40 ns in shift
``fab_clk``   20 ns     AHB-Lite slave and registers; 40 ns in shift
============  ========  =============================================

The two clocks are asynchronous. Every path between them ends on a
synchronizer or on a register that captures a held word, and is bounded by a
maximum delay of 12.5 ns that ignores clock latency, with its hold check
removed.

``pix_rst_n`` is an asynchronous input. ``cfe_reset_sync`` passes it through
two synchronizing stages and a third register, so that both its assertion and
its release reach the logic at a clock edge. The port outputs ``of_ready``,
``is_start``, ``is_valid`` and ``ev_valid`` have no reset pin. They are
cleared through their D inputs by the second stage, at the third rising edge
after the reset asserts, and the rest of the pixel logic is reset by the third
register just after that edge. The neighbours, which run through a pixel
reset, so never see a handshake output change between clock edges, and no port
accepts a transfer while the logic behind it is in reset. ``pix_clk`` must run
for at least four cycles while ``pix_rst_n`` is low. In ``test_mode`` the
stages are bypassed so that the tester controls the reset directly.

``fab_rst_n`` is the AHB-Lite bus reset, released synchronously to
``fab_clk`` by the system, and used without a synchronizer. Its recovery and
removal are timed with the AHB input delay, and the slave takes a transfer in
the first cycle after the release.

Each reset alone
----------------

==============================  ===================================================
event                           outcome
==============================  ===================================================
pixel reset, fabric running     The tile in flight is dropped, a record being sent
                                is cut (the event processor drops a record that has
                                no ``ev_last`` before the next ``ev_first``), an
                                image-store transfer is cut (the image store drops
                                the tile). ``of_ready``, ``is_valid``, ``is_start``
                                and ``ev_valid`` are low from the third rising edge
                                after the reset asserts. Background, banks and
                                counters return to their reset values. After the
                                release the pixel side requests a snapshot, and
                                ingest accepts the next tile once it arrives. The
                                registers are untouched.
fabric reset, pixel running     The registers return to their defaults, the
                                committed set too, and the sequence number to 0.
                                The defaults reach the pixel side as a new snapshot
                                and apply from the next tile whose ``of_first``
                                arrives after it. Tiles, records and image-store
                                beats in flight are not disturbed.
==============================  ===================================================

Test
====

``test_mode`` and ``scan_en`` select the modes:

========  ===========  ============
mode      ``scan_en``  ``test_mode``
========  ===========  ============
func      0            0
shift     1            1
========  ===========  ============

Full scan has seven chains on ``pix_clk`` (``scan_in[6:0]`` to
``scan_out[6:0]``), balanced within 10%, and one on ``fab_clk``
(``scan_in[7]``, ``scan_out[7]``). Scan flops are swapped in after the
floorplan and stitched by location after the first global placement. No chain
ends on a synchronizer's first stage, and ``scan_en`` gets a buffer tree.
Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``cfe_clock_gate``, test
enable on ``scan_en``) gate each channel's accumulators, each row of each
co-occurrence matrix, and each co-occurrence unit's previous-row buffer, which
moves only while pixels flow. The scan ports are declared in the RTL with the outputs
tied low until stitching.

Floorplan
=========

The core is the area of standard cells, taps and macros divided by 0.46, with
width 1.6 times the height. With 2,276,308 um2 of macros (eight of 683.1 x
416.54 um) and about 480,000 um2 of cells, that is 5,992,000 um2, or about
3,096 x 1,935 um. At RTL freeze, with ``COOC_LEVELS`` = 6, the figures are:

==========================================  ==================
figure                                      value
==========================================  ==================
standard cells, flip-flops at scan size     413,971 um2
tap cells, estimated                        60,858 um2
macros                                      2,276,308 um2
utilization                                 0.46
core                                        3,094.42 x 1,933.92 um, 5,984,361 um2
die (pin margin of 4.6 um and 5.44 um)      3,103.62 x 1,944.80 um, 6,035,920 um2
==========================================  ==================

The core's width is 1.6001 times its height, rounded to whole rows and sites.
*Floorplan and power grid* gives the derivation.

The macros stand in two rows of four, column ``c`` holding channel ``c`` from
west to east. The north row is bank 0 and the south row bank 1, and both turn
their port-0 edge (address, control, ``din0``, ``dout0``) toward the central
band between them. The opposite edge carries ``dout1``, ``addr1[1:0]`` and
``clk1``, and faces a strip of about 50 um along the die edge with tapped
rows. Two macro rows of 416.54 um and two strips of 50 um leave a band of about
1,000 um. Four macro columns of 683.1 um leave about 360 um across for the
channels, at least 50 um beside every macro and wider at the middle gap, which
carries the clock and the AHB and test pins.

============================  ==============================================
region                        content
============================  ==============================================
band, west end                ``cfe_ingest``, ``cfe_background``, object finder pins
band, under column ``c``      ``cfe_window``, ``cfe_accum``, ``cfe_cooc`` of channel ``c``
band, east end                ``cfe_record``, ``cfe_image_out``, image store and event processor pins
band, south middle            ``cfe_ahb_regs``, fabric side of ``cfe_cfg_cdc``, AHB pins
============================  ==============================================

Soft blockages keep other logic out of the channels where it would block the
``dout1`` routes. Signal pins are on met2 to met4, signals route on met1 to
met4, and met5 carries power only.

Clock tree
==========

The pixel clock enters at the middle of the north edge. A root buffer drives a
trunk down the north middle gap to the centre of the band, where a trunk runs
east and west with taps at the ingest, at each channel column and at the east
end. Every clock net that drives a clock buffer or a clock gate, in both trees,
is routed on met3 and met4 at twice the minimum width and spacing. The tree
builder makes the leaves below the taps.

Insertion delay must stay within 3.5 ns and skew within 0.6 ns over every
pixel-clock sink, the 16 macro clock pins included, at the slow corner with
the aging derate. Each macro's ``clk0`` and ``clk1`` must arrive 0 to 0.15 ns
after the clock of its capture registers. An early macro clock would start the
next precharge before the capture edge, and the macro's Liberty has no
rising-edge arc on ``dout`` that a timing check could see. The fabric clock
enters at the middle of the south edge and has its own small tree.

Power
=====

The grid has met1 rails, met4 straps across the band, the strips and the
channels, and met5 straps across the whole core, which are the block's supply
pins. Each macro's ring is joined to it. Static drop must stay within 2% per
rail, with each macro counted at 5 mW. Because this block is one level, the
whole 2% belongs to it.

Budgets
=======

Setup is checked at ss, 1.60 V, 100 C with 5% on-chip variation and the 8%
aging derate on cell delays, 1.05 x 1.08 = 1.134 late, and 1.10 x 1.08 = 1.188
on the SRAMs, which have only a typical view. Hold is checked at ff with
1.05 x 1.04 = 1.092 on the capture clock path. Setup uncertainty is 3% of each
period, hold uncertainty 0.05 ns.

========================  =================================================
path                      budget
========================  =================================================
register to register      12.5 - 0.375 - setup - clock-to-output, about
                          10 ns of derated cell and wire delay
SRAM read, half cycle     6.25 - 0.375 - 0.63 (macro) - 0.15 (macro clock
                          late) - setup, about 4.8 ns for up to 1 mm of wire
SRAM address and data     a full cycle from a register, up to 3.1 mm
co-occurrence bin loop    11-bit add and clear, about 9 ns derated
object finder input       12.5 - 5.0 - 0.375 = 7.1 ns to the first register
image store output        12.5 - 5.6 - 0.375 = 6.5 ns from the last register
event processor           12.5 - 6.8 - 0.375 = 5.3 ns each way
AHB-Lite                  20 - 9 - 0.6 = 10.4 ns each way
pixel-clock insertion     3.5 ns, skew 0.6 ns
========================  =================================================

The ``dout`` pins allow 27.56 fF, about 120 um of met3, so every ``dout1`` net
gets its first buffer in the strip within 100 um of its pin. If the half-cycle
slack at placement falls below 1 ns, the capture registers move into the strip
and port 1 reads one cycle ahead of port 0, which costs no latency at the
image store.

Transition limits are 0.75 ns on data nets and 0.40 ns on clock nets. The
SRAM address and mask pins' own limit of 0.04 ns is met by no cell, so those
pins are held to the data limit. The SRAM has only a typical view at 25 C, so
every figure of an SRAM path is an estimate.

Sizing
======

``COOC_LEVELS`` (``G``) in the package ``cfe_pkg`` sets the co-occurrence
levels, 6 to 10. Bins scale as ``G (G+1) / 2``, so ``G`` = 6, 8 and 10 give
84, 144 and 220 counters over the four channels. The trial synthesis counts
cells per unit and sets ``G`` to come nearest the planned 37,000 placed cells.
