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
Both describe release 1.6, which is built through the whole flow on release
1.2's die, core and signal pins. Releases 1.3 and 1.4 differ from release 1.2
at the ports only in the clipped-pixel flags of the record header and the
revision field of ``ID``, and release 1.5 differs from release 1.4 only in the
edge flags of the record header and the revision. Release 1.6 carries release
1.5's function with three mends at the ports: the event-processor data and the
image-store tag keep their values at the third rising edge of a pixel reset,
every restart commit reloads the background, and ``of_ready`` stays high while
beat 511 of a tile is due.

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

==========================================  ==========================================
case                                        outcome
==========================================  ==========================================
``of_first`` on beat 1 to 511               open tile dropped, that beat is beat 0 of
                                            a new tile
``of_last`` on beat 0 to 510                tile dropped, beats discarded until
                                            ``of_first``
beat 511 without ``of_last``                tile dropped, beats discarded until
                                            ``of_first``
beat without ``of_first``, no tile open     discarded, not counted
==========================================  ==========================================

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

``M`` and ``D`` are loaded from the initial values of the configuration
(``BG0`` to ``BG3``) when the ``of_first`` of the first tile after a pixel
reset is taken, and after a restart commit. Every restart commit reloads the
background when the first tile starts that uses a configuration committed
with it or after it. The fabric side keeps the request until the hold
register takes it, the snapshot keeps it until a tile's configuration copy
takes it, and the copy keeps it until a tile starts, so any number of restart
commits before that start give one reload there. A tile that is later dropped
counts as started. A first tile is therefore never thresholded at zero.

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

Clipped pixels
--------------

A pixel at 4,095, the full-scale code of its channel, is clipped, so the
channel's intensity, sum of squares and peak understate the cell. Each
channel's accumulator keeps a clipped flag for the tile:

- the flag is 1 when at least one of the tile's 1,024 pixels of that channel
  is 4,095, and 0 otherwise;
- every pixel counts, the border included, whatever its raw and dilated masks
  and the threshold, so a clipped pixel outside the mask sets the flag as one
  inside it does;
- a pixel at 4,094 or below never sets it.

The flag restarts at the first pixel of every pass and then collects the
tile's later pixels. It describes its own tile alone: a clean tile after a
clipped one gives a flag of 0, and nothing of a tile that was dropped, or of
a pass or record cut by a pixel reset, reaches a later record. The first
record after a pixel reset therefore carries the flags of its own tile only.
A record cut by a pixel reset carries its own tile's flags in its header, if
the header was sent before the cut. The flags of the four channels go out in
bits 63:60 of the record's header beat (bit ``60 + c`` for channel ``c``), and
the other twelve beats carry zero there.

Edge flags
----------

An object whose mask reaches the tile's border is cut by the tile, so its
area, intensity, spot count and texture understate the cell. Each channel's
accumulator keeps an edge flag for the tile:

- the flag is 1 when at least one of the channel's 124 border pixels (row 0,
  row 31, column 0 and column 31, as in *Background and threshold*) has
  ``dm`` = 1, and 0 otherwise;
- ``dm`` is the dilated mask that the accumulators use, so a raw mask one
  pixel inside the border sets the flag through the dilation, while a border
  pixel that is bright but not above the threshold never sets it.

The cases below have outcomes that follow from the dilation:

=================================================  ==================================  ====
raw mask set at                                    border pixels with ``dm`` = 1       flag
=================================================  ==================================  ====
rows and columns 2 to 29 only                      none, the dilation reaches rows     0
                                                   and columns 1 to 30 at most
row 1 only, for example (1, 15)                    (0, 14) to (0, 16)                  1
rows 10 to 12 of column 31                         rows 9 to 13 of column 31           1
(29, 29) alone                                     none, ``dm`` covers rows and        0
                                                   columns 28 to 30
one corner alone, for example (0, 31)              the corner and its two border       1
                                                   neighbours
(31, 31) alone, the tile's last pixel              (30, 31), (31, 30) and (31, 31)     1
no pixel, with border pixels at 4,095 and the      none                                0
threshold saturated at 4,095
=================================================  ==================================  ====

In the last case the clipped flag is 1 and the edge flag 0. Where (0, 0) or
(31, 31) has ``dm`` = 1, so does a border pixel beside it, so neither end of
the pass is ever the only pixel that sets the flag.

The flag restarts at the first pixel of every pass and then collects the
tile's later pixels up to the last, (31, 31). Like the clipped flag it
describes its own tile alone. A clear tile after a flagged one gives 0, and
nothing of a dropped tile, or of a pass or record cut by a pixel reset,
reaches a later record, so the first record after a pixel reset carries the
flags of its own tile. A record cut by a pixel reset carries its own tile's
flags in its header, if the header was sent before the cut. The flags of the
four channels go out in bits 59:56 of the record's header beat (bit ``56 + c``
for channel ``c``), and bits 55:44 of the header stay zero.

Bits 59:56 are flags in the header alone. Beats ``3 + 3c`` carry ``S_hom`` in
bits 59:41, and ``S_hom`` reaches 65,536, which sets bit 57, with 256 pairs in
diagonal bins, so bits 59:56 of those beats are often set. Beats 1 to 12 are
the same as in release 1.4.

Header flags
------------

The record buffer keeps no copy of the clipped and edge flags. The header
beat is loaded into the port register from the accumulators' flags in the
cycle after the record buffer takes the other results, and the next pass
starts no earlier than that take. The next pass's first pixel therefore
reaches the flags five cycles after the header is loaded, at the earliest. A
record that waits in the record buffer or at the port keeps its own flags
while the next pass runs, because its header is already in the port register.
While ``ev_valid`` is low, ``ev_data`` keeps the last beat offered, also
through a pixel reset and while a later pass changes the flags, because the
flags reach the port only with a header beat.

``ID[3:0]`` gives the block revision: 0 up to release 1.2, 1 for release
1.3's metal-only change, 2 for release 1.4, 3 for release 1.5's metal-only
change and 4 for release 1.6. The header carries the clipped flags when the revision is 1 or more
and the edge flags when it is 3 or more. Release 1.2 and earlier keep no
flags, and their records carry zero in bits 63:60 of every beat. Releases 1.2
to 1.4 carry zero in bits 59:56 of the header.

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
A commit with the restart bit also requests a background reload, which
travels with the next snapshot.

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
change it while the pixel side samples it. ``ack`` falls as soon as a fabric
reset asserts, not at the next fabric-clock edge. The pixel side takes the
held word only if a pixel-clock edge sampled ``ack`` before the reset, and
otherwise its request goes unanswered. After a fabric reset the fabric side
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
this continuously, so status registers lag the pixel side by at most 16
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

The core is the area of the standard cells, the tap cells and the macros
divided by the utilization target of 0.46, with a width of 1.6 times the
height. The outline step counts each flip-flop at the size of its scan twin,
because the scan swap follows in the same step, and counts the tap cells as
the share of the row area that one tap per two tap distances takes. The height
is rounded to whole rows and the width to whole sites. The die adds a margin of
ten sites (4.6 um) on the west and east and two rows (5.44 um) on the north
and south for the pins. At RTL freeze, with ``COOC_LEVELS`` = 6:

==========================================  ==================
figure                                      value
==========================================  ==================
standard cells, flip-flops at scan size     413,971 um2
tap cells, estimated                        60,858 um2
macros (eight of 683.1 x 416.54 um)         2,276,308 um2
utilization                                 0.46
core                                        3,094.42 x 1,933.92 um, 5,984,361 um2
die                                         3,103.62 x 1,944.80 um, 6,035,920 um2
==========================================  ==================

The core's width is 1.6001 times its height. *Floorplan and power grid* gives
the derivation and the figures of the placed layout.

Macros and channels
-------------------

The macros stand in two rows of four, column ``c`` holding channel ``c`` from
west to east. The north row is bank 0 in orientation R0 and the south row is
bank 1 in MX, so both rows turn their port-0 edge (address, control, ``din0``,
``dout0``) toward the central band. The opposite edge carries ``dout1``,
``addr1[1:0]`` and ``clk1`` and faces an outer strip with tapped rows. In both
orientations the port-0 control pins are on the west side of a macro and the
port-1 address pins on the east side.

The width that the four macro columns leave, about 362 um, is shared out as
four channels of equal width and a middle gap of twice that width between
columns 1 and 2. One channel lies at each end of a row and one between the two
columns of each half. A channel narrower than 50 um stops the floorplan step.
The middle gap carries the pixel clock from the north, and the bus and test
pins.

The top edge of every macro lies 0.8 um above a multiple of 6.9 um from the die
origin, a grid on which SRAM columns route cleanly on this kit. The north row
takes the highest such line at least 50 um below the core edge, and the south
row the lowest that leaves at least 50 um below its lower edge. Two macro rows
of 416.54 um and two strips of 50 to 57 um leave a band of about 990 um between
the rows.

Rows are cut 6 um from each macro. Every gap beside a macro carries a soft
placement blockage over the height of its row, so that global placement leaves
the channels to the ``dout1`` routes and the port-0 control pins, while repair
can still put buffers there.

The ``dout`` pins allow 27.56 fF, about 120 um of met3, so every ``dout1`` net
needs its first buffer in the strip, within about 100 um of its pin. Its route
to the capture register in the band is budgeted at about 1 mm with two or three
buffers. The flow places no buffer by script. Repair buffers every ``dout``
net against the pin's limit, with 20% margin, and the placed timing report
lists the capacitance of every ``dout`` net and the half-cycle read slack of
every macro port. If that slack fell below 1 ns, the capture registers would
move into the strip and port 1 would read one cycle ahead of port 0, at no
cost in latency at the image store. The layout of run r04 has a worst ``dout``
net of 21.11 fF and at least 2.50 ns of read slack at every macro (estimates,
see *Budgets*), so the capture registers stay in the band.

Logic and pins
--------------

The plan arranges the logic in the band by data flow:

============================  ==============================================
region                        content
============================  ==============================================
band, west end                ``cfe_ingest``, ``cfe_background``, object finder pins
band, under column ``c``      ``cfe_window``, ``cfe_accum``, ``cfe_cooc`` of channel ``c``
band, east end                ``cfe_record``, ``cfe_image_out``, image store and event processor pins
band, south middle            ``cfe_ahb_regs``, fabric side of ``cfe_cfg_cdc``, AHB pins
============================  ==============================================

The flow sets the pins, macros and blockages but no placement region for a
unit. Global placement places each unit from its connections and its timing,
so the table describes the intent, and the layout is not held to it. The
timing and electrical checks judge the result.

Pins lie on met3 at the west and east edges and on met2 at the north and south
edges, within the height of the band at the west and east. The two clock pins
are on met4, so that each clock tree starts on a trunk layer.

=======================================================  ======  ======================
ports                                                    edge    span
=======================================================  ======  ======================
``of_*``                                                 west    the band
``is_*``, ``ev_*``                                       east    the band
``ahb_*``, ``fab_rst_n``                                 south   the middle gap
``fab_clk``                                              south   the middle, on met4
``pix_clk``                                              north   the middle, on met4
``pix_rst_n``, ``scan_en``, ``test_mode``, ``scan_*``    north   the middle gap
=======================================================  ======  ======================

Signals route on met1 to met4, and met5 carries power only.

Clock tree
==========

The pixel clock enters on met4 at the middle of the north edge. Its tree is
built from that pin by the tree builder, with a slew target of 0.28 ns at the
sinks, and runs its upper levels down the middle gap into the band. The
fabric clock enters on met4 at the middle of the south edge and has its own
small tree. The tree builder bounds the skew at 0.3 ns and may copy a clock
gate, so that each copy drives a cluster of its registers and is the last
buffer level of its branch. The plan first had a scripted trunk for the pixel
clock, with a root buffer at the north middle, a centre buffer in the band and
taps at the ingest, at each channel column and at the east end. It was built in five
variants (run r03), and each broke the insertion or the skew cap, because the
tree builder balances neither the taps against one another nor the gated
branches against the free ones. It was dropped (*Design review*, A-3).

Trunk nets
----------

A gate or buffer of a tree that drives registers alone is the last buffer
level, and its output net is a leaf net. Every other net of either tree, from
the clock port down to the last buffer level, is a trunk net. The set is taken
from the final netlist by connectivity: both trees are traced from their ports
through every cell that passes the clock, and every net is kept except those
whose loads are all register or macro clock pins. A delay cell added late is
therefore covered. One query, ``flow/clock_trunk_nets.tcl``, gives the set to
the flow and to the trunk report.

The set is held to the grade's trunk rule, twice the minimum width and
spacing on met3 and met4 (0.6 um wide at 0.6 um spacing). A stage after the
last change to the trees draws every trunk net to the rule by script, before
global routing, and both routers leave it as drawn (*Floorplan and power
grid*, *Trunk wiring*). The other clock nets route on met3 and met4.

A trunk net meets the rule when all of the following hold:

- it has wire on met3 or met4;
- every met3 and met4 piece is at least twice the minimum width;
- on met3 and met4 its clearance to every shape of another net (signal and
  supply wires, pins and obstructions) is at least twice the minimum spacing;
- its only met1 and met2 wire is the access to each cell pin that it reaches,
  the via stack and a landing to its own met3 no longer than the allowance
  derived in *Floorplan and power grid*, *Clock tree*.

``make trunk-report`` checks every trunk net against these rules on the routed
layout.

Insertion delay and skew
------------------------

Insertion delay must stay within 3.5 ns and skew within 0.6 ns over every
pixel-clock sink, the register clock pins and the 16 macro clock pins, at ss
with the aging derate in the functional mode, and skew is aimed at about
0.4 ns to leave room for the clock loads of a later change. They are measured
on the routed layout with the parasitics that sign-off extracts, its own
files in ``make signoff``, by ``make clock-report``, because sign-off's own
latency and skew figures count registers only. The tree is balanced once
more after detailed routing, by changes that keep every trunk pin in place
(*Floorplan and power grid*, *Balance after the trunk*). The measured figures
for the chip's clock balancing are in *cfe integration*.

Macro clock against its capture registers
-----------------------------------------

The SRAM drives ``dout`` unknown just after each rising edge of its clock, and
its Liberty has no arc from that edge. A macro clock that arrives early would
start the next precharge before the capture edge, which no timing check of
sign-off sees. For every register ``R`` that captures a bit of a macro's
``dout`` (``dout0`` with ``clk0``, ``dout1`` with ``clk1``), a hold check is
therefore made as if ``dout`` changed at the macro clock's rising edge:

``A_early(clk) + D_min(dout -> R/D) - A_late(R/CLK) - t_hold(R) - 0.05 ns >= 0``

``A_early(clk)`` is the early arrival at the macro clock pin, ``D_min`` the
minimum delay from the ``dout`` pin to the register's D pin, ``A_late(R/CLK)``
the late arrival at the register's clock pin with the common clock path
credited, ``t_hold(R)`` the register's hold time and 0.05 ns the hold
uncertainty. The macro's own clock-to-``dout`` delay is left out. The check is
made at ss with the aging derate and at ff with the aged capture clock, on the
routed layout with extracted parasitics, by ``make clock-report``.

How late a macro clock may be is held by sign-off timing, through the setup of
the half-cycle read paths and the hold checks on the macro's input pins.

The layout meets the check by keeping each port's capture registers in a box
beside its clock pin and, after the tree is built, driving the pin and those
registers from one leaf buffer of their own, fed from the net that fed most
of them. The check then has the whole clock path as common path but the last
net, and the macro pins arrive with the registers. Where the placement
estimate still leaves less than 0.05 ns, a delay cell goes in front of the
register's D pin, on the half-cycle read path, which has several nanoseconds
to spare (*Floorplan and power grid*, *Read-data capture* and *Clock tree*).

Power
=====

The standard cells take their supply from met1 rails along every row. Vertical
met4 straps 1.6 um wide at a pitch of 27.14 um cross every area with rows: the
band, both outer strips and every channel. They stop short of the macros.
Horizontal met5 straps 1.6 um wide at a pitch of 27.2 um run across the whole
core, over the macros too, and are the block's supply pins. Each macro ring
has its vertical sides on met4 and is joined by vias to every met5 strap that
crosses it. Static drop must stay within 2% per rail, with each macro counted
at 5 mW. Because this block is one level, the whole 2% belongs to it.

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
SRAM read, half cycle     6.25 - 0.375 - 0.63 (macro) - macro clock
                          lateness - setup, about 4.8 ns at 0.15 ns of
                          lateness, for up to 1 mm of wire
SRAM address and data     a full cycle from a register, up to 3.1 mm
co-occurrence bin loop    11-bit add and clear, about 9 ns derated
object finder input       12.5 - 5.0 - 0.375 = 7.1 ns to the first register
image store output        12.5 - 5.6 - 0.375 = 6.5 ns from the last register
event processor           12.5 - 6.8 - 0.375 = 5.3 ns each way
AHB-Lite                  20 - 9 - 0.6 = 10.4 ns each way
========================  =================================================

Sign-off times the actual lateness of each macro clock on the half-cycle
paths.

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
The trial placements of run r01 set ``G`` = 6.
