===============
cfe interface
===============

``cfe`` is seen through four interfaces. The object finder sends tiles on a
valid/ready stream at the west edge. The image store and the event processor
take pixels and feature records at the east edge. All three run on
``pix_clk``. An AHB-Lite slave on ``fab_clk`` at the south edge holds the
registers. The test ports select the scan shift mode. The function behind the
ports is in *cfe: per-cell feature extractor*.

Ports
=====

The budget of a port is the external delay that the neighbour may take of the
clock period, counted from the mean arrival of the block's clock at its
registers. Every minimum delay is 0. Every input is timed as driven by
``sky130_fd_sc_hd__buf_4`` and every output with a load of 10 fF. The
neighbours balance their clocks to the insertion delay given in *cfe
integration*. The functional ports keep their budgets in the shift mode.

Pixel-clock outputs take their reset value at the third rising edge of
``pix_clk`` after ``pix_rst_n`` asserts, and fabric-clock outputs as soon as
``fab_rst_n`` asserts. A dash marks an input, or an output that keeps its value
through a reset.

=================  ===  =====  =========  ===========  ====================
port               dir  width  clock      reset value  budget
=================  ===  =====  =========  ===========  ====================
``pix_clk``        in   1      (clock)    \-           12.5 ns period, 40 ns
                                                       in shift
``pix_rst_n``      in   1      async      \-           12.5 ns to the first
                                                       synchronizer stage
``fab_clk``        in   1      (clock)    \-           20 ns period, 40 ns in
                                                       shift
``fab_rst_n``      in   1      fab_clk    \-           input 9.0 ns
``of_valid``       in   1      pix_clk    \-           input 5.0 ns
``of_first``       in   1      pix_clk    \-           input 5.0 ns
``of_last``        in   1      pix_clk    \-           input 5.0 ns
``of_tag``         in   16     pix_clk    \-           input 5.0 ns
``of_data``        in   96     pix_clk    \-           input 5.0 ns
``of_ready``       out  1      pix_clk    0            output 5.0 ns
``is_start``       out  1      pix_clk    0            output 5.6 ns
``is_tag``         out  16     pix_clk    \-           output 5.6 ns
``is_valid``       out  1      pix_clk    0            output 5.6 ns
``is_data``        out  52     pix_clk    0            output 5.6 ns
``ev_valid``       out  1      pix_clk    0            output 6.8 ns
``ev_first``       out  1      pix_clk    0            output 6.8 ns
``ev_last``        out  1      pix_clk    0            output 6.8 ns
``ev_data``        out  64     pix_clk    \-           output 6.8 ns
``ev_ready``       in   1      pix_clk    \-           input 6.8 ns
``ahb_hsel``       in   1      fab_clk    \-           input 9.0 ns
``ahb_haddr``      in   12     fab_clk    \-           input 9.0 ns
``ahb_htrans``     in   2      fab_clk    \-           input 9.0 ns
``ahb_hwrite``     in   1      fab_clk    \-           input 9.0 ns
``ahb_hsize``      in   3      fab_clk    \-           input 9.0 ns
``ahb_hwdata``     in   32     fab_clk    \-           input 9.0 ns
``ahb_hready``     in   1      fab_clk    \-           input 9.0 ns
``ahb_hrdata``     out  32     fab_clk    0            output 9.0 ns
``ahb_hreadyout``  out  1      fab_clk    1            output 9.0 ns
``ahb_hresp``      out  1      fab_clk    0            output 9.0 ns
``scan_en``        in   1      (static)   \-           held for the mode
``test_mode``      in   1      (static)   \-           held for the mode
``scan_in[6:0]``   in   7      pix_clk    \-           input 5.0 ns, 16 ns
                                                       in shift
``scan_in[7]``     in   1      fab_clk    \-           input 8.0 ns, 16 ns
                                                       in shift
``scan_out[6:0]``  out  7      pix_clk    \-           output 5.0 ns, 16 ns
                                                       in shift
``scan_out[7]``    out  1      fab_clk    \-           output 8.0 ns, 16 ns
                                                       in shift
=================  ===  =====  =========  ===========  ====================

``pix_rst_n`` is asynchronous to both clocks, so its path to the first stage of
its synchronizer is bounded rather than timed to an edge.

Object finder
-------------

A beat is taken at a rising edge of ``pix_clk`` where ``of_valid`` and
``of_ready`` are both high. ``of_first``, ``of_last``, ``of_tag`` and
``of_data`` are read only with a beat that is taken, and ``of_tag`` only with
``of_first``. The object finder may hold ``of_valid`` low between any two
beats and may change the other inputs while no beat is taken. ``of_ready`` is
a register output and does not depend on ``of_valid`` or any other input in the
same cycle.

A tile is 512 beats in raster order. Beat ``n`` carries pixels ``2n`` and
``2n+1`` of the tile, that is row ``n / 16`` and columns ``2 (n mod 16)`` and
``2 (n mod 16) + 1``, of all four channels. ``of_data[24c + 12p +: 12]`` is
pixel ``p`` (0 or 1) of channel ``c``. ``of_first`` marks beat 0 and
``of_last`` beat 511. The framing of malformed tiles is in the
specification's *Tile transfer*.

``of_ready`` is low while the pixel side holds no snapshot taken since its last
reset, while no bank is free, for a few cycles after a taken ``of_first``
while the threshold is formed, and for a few cycles after a taken ``of_last``
while the background is updated. The object finder must not rely on a count
of these cycles. Inside a tile ``of_ready`` is high from the taking of beat 15
until beat 511 is taken, so beats 16 to 511 are never held back by the block.

Image store
-----------

``is_start`` is high for one cycle for every tile accepted, in the order in
which the tiles were accepted. ``is_tag`` carries the tile's tag in that cycle
and keeps it until the next ``is_start``. The image store has no ready.
Exactly 5 cycles after ``is_start`` the first of 1,024 beats comes with
``is_valid`` high, and the rest follow on consecutive cycles. Beat ``k`` is
pixel ``k`` of the tile in raster order (row ``k / 32``, column ``k mod 32``).

====================  ==========================================
bits of ``is_data``   content
====================  ==========================================
``13c + 11 : 13c``    pixel of channel ``c``
``13c + 12``          dilated mask of that pixel
====================  ==========================================

``is_valid`` is low between tiles, and ``is_data`` is zero whenever
``is_valid`` is low. A pixel reset cuts a transfer in progress, and the image
store drops a tile whose 1,024 beats are cut.

Event processor
---------------

Each accepted tile gives one record of 13 beats, in the order in which the
tiles were accepted. ``ev_first`` is high on beat 0 and ``ev_last`` on beat
12. A beat is taken at a rising edge where ``ev_valid`` and ``ev_ready`` are
both high. ``ev_valid`` stays high until its beat is taken, and ``ev_data``,
``ev_first`` and ``ev_last`` do not change while a beat waits. The port
register is loaded only when it is empty, so ``ev_valid`` is low for one cycle
after every beat taken, and a record takes 26 cycles with ``ev_ready`` held
high. This keeps the path from ``ev_ready`` to one register. While
``ev_valid`` is low, ``ev_first``, ``ev_last`` and ``ev_data`` keep the values
of the last beat offered. For ``ev_data`` this holds through a pixel reset as
well, and the header flags of a pass that runs meanwhile reach the port only
with that record's header.

A record is offered only when it is complete. Its first beat comes after the
last image-store beat of the same tile. The pass of a tile starts only once the
record of the tile before it has moved into the record buffer, which holds one
record, so ``is_start`` runs at most two tiles ahead of the records whose last
beat was taken.

A pixel reset cuts a record, which is never resumed, so the event processor
drops a record that has no ``ev_last`` before the next ``ev_first``. From just
after the third rising edge after a pixel reset asserts until the first beat of
the next record, ``ev_first`` and ``ev_last`` are low.

AHB-Lite
--------

The slave samples an address phase at a rising edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high, that is NONSEQ or SEQ, which it
treats alike. IDLE and BUSY, and transfers with ``ahb_hsel`` low, get a
zero-wait OKAY and change nothing. ``ahb_htrans[0]`` is not read.

A transfer to a mapped address completes with zero wait states and OKAY. A
write takes ``ahb_hwdata`` in its data phase, and the register changes at the
rising edge that ends that phase. A read returns its data in its data phase,
from the registers as they are in that phase. ``ahb_hrdata`` is zero outside
the data phase of a read. A byte transfer uses the lane that
``ahb_haddr[1:0]`` gives, a halfword the lanes that ``ahb_haddr[1]`` gives,
and a word ignores ``ahb_haddr[1:0]``. AHB-Lite forbids unaligned transfers,
and the slave does not check for them.

A transfer to an unmapped address (0x03C, and 0x048 to 0xFFF) or with
``ahb_hsize`` above a word gets the two-cycle ERROR response: ``ahb_hresp``
high with ``ahb_hreadyout`` low, then ``ahb_hresp`` and ``ahb_hreadyout`` high.
It changes nothing, and a read returns zero.

Resets
------

``pix_rst_n`` is asserted and released asynchronously. Both edges pass three
stages of ``cfe_reset_sync``, so ``pix_clk`` must run for at least four cycles
while ``pix_rst_n`` is low. A shorter pulse may or may not reset the pixel
side. From the third rising edge after the assertion, ``of_ready``,
``is_start``, ``is_valid``, ``is_data`` and ``ev_valid`` are 0, and just after
that edge the rest of the pixel logic is reset. ``of_ready`` stays low after
the release until a snapshot requested after the release has arrived, which
takes at least 26 cycles of ``pix_clk``. Cycle counts that involve both clocks
hold at the rated periods. The registers keep their values.

``fab_rst_n`` is the AHB-Lite bus reset. It may assert at any time and must be
released synchronously to ``fab_clk``. While it is low, ``ahb_hreadyout`` is 1,
``ahb_hresp`` and ``ahb_hrdata`` are 0, and no transfer is taken. A transfer
whose data phase is in progress when the reset asserts is lost. The slave
takes a transfer at the first rising edge with ``fab_rst_n`` high. While
``fab_rst_n`` is high, ``fab_clk`` may stop only while ``STATUS[16]`` reads 0.

What each reset does to the rest of the block is in the specification's
*Each reset alone*.

Test
----

``scan_en`` and ``test_mode`` are held for the whole of a mode. Only the two
combinations below are defined.

========  ===========  =============  ========================================
mode      ``scan_en``  ``test_mode``  use
========  ===========  =============  ========================================
func      0            0              normal operation
shift     1            1              scan shift at 25 MHz on both clocks,
                                      ``pix_rst_n`` bypasses its synchronizer
========  ===========  =============  ========================================

Chains 0 to 6 run from ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``pix_clk``
and chain 7 from ``scan_in[7]`` to ``scan_out[7]`` on ``fab_clk``. In the RTL
``scan_out`` is tied to 0. In the stitched netlist each ``scan_out`` is the
output of the last flip-flop of its chain, which in the functional mode is an
ordinary register, so ``scan_out`` has no meaning there. In the shift mode the
functional outputs carry scan data and have no meaning.

Record layout
=============

Beats ``1 + 3c``, ``2 + 3c`` and ``3 + 3c`` belong to channel ``c``. Bits that
the tables do not name are zero, so bits 55:44 of the header and bits 63:60 of
beats 1 to 12 are zero. The fields are defined in the specification's
*Accumulators*, *Clipped pixels*, *Edge flags* and *Co-occurrence*.

Beat 0, header:

=======  ======================================================
bits     field
=======  ======================================================
15:0     tag
23:16    sequence number of the tile's configuration copy
27:24    ``COOC_LEVELS``
43:28    record index, counting records sent since the pixel reset, from 0,
         modulo 65,536
59:56    edge flags, bit ``56 + c`` set when a pixel of channel ``c`` in
         row 0, row 31, column 0 or column 31 has its dilated mask set
63:60    clipped flags, bit ``60 + c`` set when any of the tile's 1,024
         pixels of channel ``c`` is 4,095, masked or not
=======  ======================================================

Bits 59:56 carry the edge flags in the header only. In beats ``3 + 3c`` they
are bits 18:15 of ``S_hom``. Revision 0 (release 1.2 and earlier) gives zero in
bits 63:60 of every beat, and revisions 0 to 2 give zero in bits 59:56 of the
header.

Beat ``1 + 3c``, intensity:

=======  ===============================
bits     field
=======  ===============================
10:0     area
32:11    intensity
42:33    spots
54:43    peak
=======  ===============================

Beat ``2 + 3c``, moments:

=======  ===============================
bits     field
=======  ===============================
33:0     sum of squares
44:34    pair count ``N``
=======  ===============================

Beat ``3 + 3c``, texture:

=======  ===============================
bits     field
=======  ===============================
17:0     ``S_con``
40:18    ``S_en``
59:41    ``S_hom``
=======  ===============================

Registers
=========

The registers are 32 bits wide at word addresses. Byte and halfword writes
change only their lanes. Bits that the tables do not name read as zero and
ignore writes. No read has a side effect. The configuration registers (RW) are
staged: a read returns the staged value, and only a commit passes them to the
pixel side. A write to a read-only register is ignored with OKAY.

=======  ==========  ======  ===============  ===========================================
address  name        access  reset            content
=======  ==========  ======  ===============  ===========================================
0x000    ``ID``      RO      0xCFE1_00G3      block identifier, ``COOC_LEVELS`` (G), revision
0x004    ``CTRL``    RW      0x0000_0003      background update shift
0x008    ``COMMIT``  WO      0x0000_0000      commit and restart
0x00C    ``STATUS``  RO      0x0001_0000      sequence numbers and snapshot state
0x010    ``K``       RW      0x3030_3030      threshold multiplier of each channel
0x014    ``BG0``     RW      0x0020_0100      initial mean and deviation, channel 0
0x018    ``BG1``     RW      0x0020_0100      the same, channel 1
0x01C    ``BG2``     RW      0x0020_0100      the same, channel 2
0x020    ``BG3``     RW      0x0020_0100      the same, channel 3
0x024    ``SPOT01``  RW      0x0800_0800      spot thresholds, channels 0 and 1
0x028    ``SPOT23``  RW      0x0800_0800      spot thresholds, channels 2 and 3
0x02C    ``QUANT0``  RW      0x0009_0000      quantizer offset and shift, channel 0
0x030    ``QUANT1``  RW      0x0009_0000      the same, channel 1
0x034    ``QUANT2``  RW      0x0009_0000      the same, channel 2
0x038    ``QUANT3``  RW      0x0009_0000      the same, channel 3
0x040    ``TILES``   RO      0x0000_0000      tiles accepted and records sent
0x044    ``DROPS``   RO      0x0000_0000      tiles dropped
=======  ==========  ======  ===============  ===========================================

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 8 10 44

   * - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - ``ID``
     - 31:16
     - identifier
     - RO
     - 0xCFE1
     - constant
   * - ``ID``
     - 7:4
     - levels
     - RO
     - G
     - ``COOC_LEVELS`` of the build, 6 to 10
   * - ``ID``
     - 3:0
     - revision
     - RO
     - 3
     - block revision, constant, as in the table below
   * - ``CTRL``
     - 2:0
     - ``bg_shift``
     - RW
     - 3
     - shift ``s`` of the running background update
   * - ``COMMIT``
     - 0
     - commit
     - WO
     - 0
     - 1 commits the staged set and 0 does nothing. Reads 0.
   * - ``COMMIT``
     - 1
     - restart
     - WO
     - 0
     - with commit = 1, requests a reload of the background. Reads 0.
   * - ``STATUS``
     - 7:0
     - committed sequence
     - RO
     - 0
     - sequence number of the committed set, from the fabric side
   * - ``STATUS``
     - 15:8
     - snapshot sequence
     - RO
     - 0
     - sequence number of the pixel side's snapshot, 0 while it holds none
   * - ``STATUS``
     - 16
     - pending
     - RO
     - 1
     - set by a commit and by a fabric reset, cleared when the fabric side
       loads the hold register for the pixel side
   * - ``STATUS``
     - 17
     - snapshot held
     - RO
     - 0
     - the pixel side holds a snapshot taken since its last reset
   * - ``K``
     - 8c+7:8c
     - ``k`` of channel ``c``
     - RW
     - 0x30
     - unsigned 4.4 multiplier of the deviation (0x30 is 3.0)
   * - ``BGc``
     - 11:0
     - initial mean
     - RW
     - 0x100
     - ``M`` loaded after a pixel reset and on a restart
   * - ``BGc``
     - 27:16
     - initial deviation
     - RW
     - 0x020
     - ``D`` loaded after a pixel reset and on a restart
   * - ``SPOT01``
     - 11:0
     - spot threshold, channel 0
     - RW
     - 0x800
     - a spot is strictly above it
   * - ``SPOT01``
     - 27:16
     - spot threshold, channel 1
     - RW
     - 0x800
     - as channel 0
   * - ``SPOT23``
     - 11:0, 27:16
     - spot thresholds, channels 2 and 3
     - RW
     - 0x800
     - as ``SPOT01``
   * - ``QUANTc``
     - 11:0
     - offset
     - RW
     - 0
     - subtracted before the shift, with a floor at 0
   * - ``QUANTc``
     - 19:16
     - shift
     - RW
     - 9
     - right shift of the quantizer, 0 to 15
   * - ``TILES``
     - 15:0
     - tiles
     - RO
     - 0
     - tiles accepted since the pixel reset, modulo 65,536, counted within 8
       pixel-clock cycles of the taking of the tile's beat 511
   * - ``TILES``
     - 31:16
     - records
     - RO
     - 0
     - records whose last beat was taken since the pixel reset, modulo 65,536
   * - ``DROPS``
     - 15:0
     - drops
     - RO
     - 0
     - tiles dropped by the framing since the pixel reset, modulo 65,536,
       counted within 8 pixel-clock cycles of the taking of the beat that
       breaks the framing

The revision in ``ID[3:0]`` tells software which flags the record header
carries. It carries the clipped flags when the revision is 1 or more and the
edge flags when it is 3 or more, so software tests for those bounds and not
for one value.

========  ==============================================  =================  =================
revision  release                                         header bits 63:60  header bits 59:56
========  ==============================================  =================  =================
0         1.2 and earlier                                 zero               zero
1         1.3, metal-only change on release 1.2's layout  clipped flags      zero
2         1.4, built through the whole flow               clipped flags      zero
3         1.5, metal-only change on release 1.4's layout  clipped flags      edge flags
4         1.6, built through the whole flow               clipped flags      edge flags
========  ==============================================  =================  =================

A write of 1 to ``COMMIT[0]`` in byte lane 0 copies ``CTRL``, ``K``, ``BG0``
to ``BG3``, ``SPOT01``, ``SPOT23`` and ``QUANT0`` to ``QUANT3`` into the
committed set, adds one to the committed sequence number modulo 256 and sets
``STATUS[16]``, all at the rising edge that ends the write's data phase. The
pixel side then requests the new set, and it applies from the first tile whose
``of_first`` is taken after the snapshot has arrived. In steady operation the
snapshot arrives within 32 pixel-clock cycles of the rising edge that ends the
``COMMIT`` write.

With ``COMMIT[1]`` also 1 the commit requests a reload of the background from
``BG0`` to ``BG3``. The reload happens when the first tile starts that uses a
configuration committed with that request or after it. Every restart commit
is served, and restart commits whose sets reach the pixel side before that
tile's ``of_first`` is taken give one reload together. A request travels with
its set, so a fabric reset that keeps a set from the pixel side (see the
fabric reset rows of *Where requests meet*) discards the request with it.

``STATUS[15:8]``, ``STATUS[17]``, ``TILES`` and ``DROPS`` come from the pixel
side through the status snapshot and lag it by at most 16 fabric-clock cycles
in steady operation. A pixel reset cuts the status handshake, which the fabric
side abandons and restarts after 256 of its cycles, so after a pixel reset
these fields can keep their old values for up to 300 fabric-clock cycles before
they read the pixel side's reset values. After a fabric reset the fabric side
waits 16 of its cycles before it requests status, so these fields read zero in
every transfer whose address phase is taken at one of the first 20 rising edges
of ``fab_clk`` after the release, and zero until the first status capture,
which comes within 32 fabric-clock cycles of the release while the pixel side
is out of reset. ``STATUS[16]`` falls a few pixel-clock cycles before the
snapshot is taken, and ``STATUS[15:8]`` equal to ``STATUS[7:0]`` with
``STATUS[17]`` set and ``STATUS[16]`` clear shows that the pixel side holds the
committed set.

A fabric reset returns every register and the committed set to the reset values
of the table and the committed sequence number to 0, and sets ``STATUS[16]``.
The pixel side then requests the defaults as a new snapshot.

Where requests meet
===================

Bus transfers reach the registers one at a time, in bus order, so only the
cases below can meet on one register or resource. Each row gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write, then read of the same register in the next transfer
     - the read returns the written value
   * - two writes to one register in consecutive transfers
     - the second value stands
   * - write to a configuration register in the transfer just before a
       ``COMMIT``
     - the commit takes the written value
   * - write to a configuration register while a snapshot is in flight
     - the snapshot carries the committed set as it was at the last commit,
       never the staged write
   * - ``COMMIT`` in the cycle in which the fabric side loads the hold
       register, or while a snapshot is in flight
     - the snapshot in flight carries the set from before the commit,
       ``STATUS[16]`` stays or becomes set, and the next snapshot carries
       the new set
   * - two commits before the pixel side requests
     - the pixel side gets the later set only, and the sequence number that
       the records carry skips by two
   * - two or more restart commits before the next tile starts, waited for
       or in consecutive transfers
     - the background is reloaded once, when the first tile starts whose
       ``of_first`` is taken after the snapshot of the last of them arrived,
       and a tile started between two of them reloads it as well
   * - snapshot arriving in the cycle in which an ``of_first`` is taken
     - the tile keeps the snapshot from before, and the new one applies from
       the next ``of_first``
   * - commit while a tile is landing or is in the pass
     - the tile keeps its copy from its ``of_first``, and the new set applies
       from the first ``of_first`` taken after the snapshot arrives
   * - read of ``TILES``, ``DROPS`` or ``STATUS[17:8]`` while a tile lands or
       a record is sent
     - the order is free: the read returns the pixel side as the last status
       snapshot found it
   * - ``ev_ready`` low at a tile boundary
     - the record waits in the record buffer, the next record completes and
       waits in its units, the pass after it does not start, and ingest goes
       on until both banks are full, when ``of_ready`` falls
   * - ``ev_ready`` low inside a record
     - the beat waits, and nothing else changes until the record buffer must
       take the next record
   * - record waiting in the record buffer or at the port while the next
       tile's pass runs
     - the record keeps the clipped and edge flags of its own tile, and the
       next record gets those of the next tile
   * - pixel reset while a header or another beat waits, then a pass that
       changes the flags while ``ev_valid`` is low
     - the record is cut, ``ev_data`` keeps the last beat offered, and the
       first header after the reset carries the flags of its own tile
   * - a beat taken at the third rising edge after ``pix_rst_n`` asserts (on
       ``of_*``, ``is_*`` or ``ev_*``)
     - the transfer completes at the port, and the tile, image-store transfer
       or record that it belongs to is cut by the reset
   * - pixel reset in mid-traffic
     - as the specification's *Each reset alone*
   * - fabric reset in mid-traffic
     - as the specification's *Each reset alone*, and the bus transfer in
       progress is lost
   * - fabric reset while the acknowledge of a snapshot is up
     - ``ack`` falls as the reset asserts. If a rising edge of ``pix_clk``
       sampled it before the reset, the pixel side takes the held word, which
       carries the set from before the reset, and then requests the defaults.
       Otherwise the request is abandoned after 256 cycles and repeated, and
       ``of_ready`` stays low until then when the pixel side held no snapshot
   * - both resets, overlapping in any order
     - each side as its reset alone. The pixel side's first snapshot after its
       release carries the defaults or a set committed after the fabric
       release. If the fabric side is still in reset when the pixel side
       requests, the request is abandoned after 256 cycles and repeated, and
       ``of_ready`` stays low until the fabric side has answered
   * - first cycle after the pixel reset ends
     - ``of_ready`` stays low until the snapshot arrives, and a beat offered
       is not taken
   * - first cycle after the fabric reset ends
     - the slave takes a transfer at the first rising edge with ``fab_rst_n``
       high, and completes it as any other
   * - port 0 of a macro, wanted by ingest and by the pass
     - cannot meet: ingest writes only a free bank and the pass reads only a
       full one, and a bank is freed when the pass has read its last word
