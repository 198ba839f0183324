===============
cfe interface
===============

This document gives what is seen at the ports and registers of ``cfe``. The
function behind them is in *cfe: per-cell feature extractor*.

Ports
=====

All ports of one interface are on one clock and one die edge.

=================  ===  ======  ========  ==============================================
port               dir  width   clock     meaning
=================  ===  ======  ========  ==============================================
``pix_clk``        in   1       (clock)   pixel clock, 80 MHz
``pix_rst_n``      in   1       async     pixel reset, active low
``fab_clk``        in   1       (clock)   fabric clock, 50 MHz
``fab_rst_n``      in   1       fab_clk   AHB-Lite bus reset, active low, released synchronously
``of_valid``       in   1       pix_clk   object finder beat valid
``of_ready``       out  1       pix_clk   beat taken when ``of_valid`` and ``of_ready`` are high
``of_first``       in   1       pix_clk   first beat of a tile
``of_last``        in   1       pix_clk   512th beat of a tile
``of_tag``         in   16      pix_clk   tile tag, read on the first beat
``of_data``        in   96      pix_clk   ``of_data[24c + 12p +: 12]`` is pixel ``p`` of channel ``c``
``is_start``       out  1       pix_clk   one cycle when the pass starts, books the write slot
``is_tag``         out  16      pix_clk   tag of the tile, valid with ``is_start``
``is_valid``       out  1       pix_clk   image-store beat valid
``is_data``        out  52      pix_clk   ``is_data[13c +: 13]`` is {dilated mask, pixel} of channel ``c``
``ev_valid``       out  1       pix_clk   record beat valid
``ev_ready``       in   1       pix_clk   record beat taken when ``ev_valid`` and ``ev_ready`` are high
``ev_first``       out  1       pix_clk   first beat of a record
``ev_last``        out  1       pix_clk   last beat of a record
``ev_data``        out  64      pix_clk   record beat
``ahb_hsel``       in   1       fab_clk   AHB-Lite slave select
``ahb_haddr``      in   12      fab_clk   byte address
``ahb_htrans``     in   2       fab_clk   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in   1       fab_clk   write
``ahb_hsize``      in   3       fab_clk   byte, halfword, word
``ahb_hwdata``     in   32      fab_clk   write data, in the data phase
``ahb_hready``     in   1       fab_clk   previous transfer complete on the bus
``ahb_hrdata``     out  32      fab_clk   read data
``ahb_hreadyout``  out  1       fab_clk   this slave's transfer complete
``ahb_hresp``      out  1       fab_clk   0 OKAY, 1 ERROR
``scan_en``        in   1       (static)  scan enable, 0 in function
``test_mode``      in   1       (static)  test mode, 0 in function
``scan_in``        in   8       (shift)   chain inputs, 0 to 6 on ``pix_clk``, 7 on ``fab_clk``
``scan_out``       out  8       (shift)   chain outputs
=================  ===  ======  ========  ==============================================

Object finder
-------------

A beat is taken at a rising edge of ``pix_clk`` where ``of_valid`` and
``of_ready`` are both high. The object finder may hold ``of_valid`` low
between any two beats, and may change ``of_data`` while ``of_ready`` is low.
``of_ready`` does not depend on ``of_valid`` in the same cycle.
``of_ready`` is low while the pixel side has no snapshot, while no bank is
free, for a few cycles after ``of_first`` while the threshold is formed, and
for a few cycles after ``of_last`` while the background is updated. Framing
rules for malformed tiles are in the specification's *Tile transfer*.

Image store
-----------

``is_start`` is high for one cycle per accepted tile, with ``is_tag``. The
image store has no ready. Exactly 5 cycles after ``is_start`` the first of
1,024 beats comes with ``is_valid`` high, and the rest follow on consecutive
cycles in raster order, one pixel of each channel per beat. ``is_valid`` is
low between tiles. ``is_data`` is zero when ``is_valid`` is low.

Event processor
---------------

A record is 13 beats. ``ev_first`` is high on beat 0 and ``ev_last`` on beat
12. ``ev_valid`` stays high until its beat is taken, and ``ev_data``,
``ev_first`` and ``ev_last`` do not change while a beat waits. The port
register is loaded only when it is empty, so ``ev_valid`` is low for one cycle
after every beat taken, and a record takes 26 cycles with ``ev_ready`` held
high. This keeps the path from ``ev_ready`` to one register. A record is
offered only when it is complete. A pixel reset cuts a record, which is never
resumed, so the event processor drops a record that has no ``ev_last`` before
the next ``ev_first``. From the third rising edge after a pixel reset asserts
until the first beat of the next record, ``ev_first`` and ``ev_last`` are low.

Record layout
=============

Bits that the tables do not name are zero. Beat ``1 + 3c``, ``2 + 3c`` and
``3 + 3c`` belong to channel ``c``.

Beat 0, header:

=======  ======================================================
bits     field
=======  ======================================================
15:0     tag
23:16    configuration sequence number of the tile's copy
27:24    ``COOC_LEVELS``
43:28    record index, counting records since the pixel reset, from 0
=======  ======================================================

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
change only their lanes. Reads of bits that the table does not name return
zero. Configuration registers are staged: a read returns the staged value, and
only ``COMMIT`` passes them to the pixel side.

=======  ==========  ====  ===========  =========================================
address  name        type  reset        fields
=======  ==========  ====  ===========  =========================================
0x000    ``ID``      RO    0xCFE1_00G0  ``[7:4]`` ``COOC_LEVELS``, block identifier
0x004    ``CTRL``    RW    0x0000_0003  ``[2:0]`` ``bg_shift``
0x008    ``COMMIT``  WO    0            ``[0]`` commit, ``[1]`` restart (with commit)
0x00C    ``STATUS``  RO    0x0001_0000  ``[7:0]`` committed sequence, ``[15:8]``
                                        sequence of the pixel side's snapshot,
                                        ``[16]`` commit not yet taken by the pixel
                                        side, ``[17]`` pixel side holds a snapshot
0x010    ``K``       RW    0x3030_3030  ``[8c+7:8c]`` ``k`` of channel ``c``, unsigned 4.4
0x014    ``BG0``     RW    0x0020_0100  ``[11:0]`` initial mean, ``[27:16]``
                                        initial deviation, channel 0
0x018    ``BG1``     RW    0x0020_0100  channel 1, as ``BG0``
0x01C    ``BG2``     RW    0x0020_0100  channel 2, as ``BG0``
0x020    ``BG3``     RW    0x0020_0100  channel 3, as ``BG0``
0x024    ``SPOT01``  RW    0x0800_0800  ``[11:0]`` spot threshold of channel 0,
                                        ``[27:16]`` of channel 1
0x028    ``SPOT23``  RW    0x0800_0800  channels 2 and 3, as ``SPOT01``
0x02C    ``QUANT0``  RW    0x0009_0000  ``[11:0]`` offset, ``[19:16]`` shift, channel 0
0x030    ``QUANT1``  RW    0x0009_0000  channel 1, as ``QUANT0``
0x034    ``QUANT2``  RW    0x0009_0000  channel 2, as ``QUANT0``
0x038    ``QUANT3``  RW    0x0009_0000  channel 3, as ``QUANT0``
0x040    ``TILES``   RO    0            ``[15:0]`` tiles accepted, ``[31:16]``
                                        records sent, since the pixel reset
0x044    ``DROPS``   RO    0            ``[15:0]`` tiles dropped since the pixel reset
=======  ==========  ====  ===========  =========================================

``G`` in the ``ID`` reset value is ``COOC_LEVELS``. ``TILES`` and ``DROPS``
wrap at 16 bits. ``STATUS[15:8]``, ``[17]``, ``TILES`` and ``DROPS`` come from
the pixel side through the status snapshot and lag it by about ten
fabric-clock cycles. A pixel reset cuts the status handshake, which the fabric
side abandons and restarts after 256 of its cycles, so after a pixel reset
these fields can hold their old values for up to 300 fabric-clock cycles
before they read zero. After a fabric reset the fabric side waits 16 of its
cycles before it requests status, so these fields read zero in every transfer
whose address phase is taken at one of the first 20 rising edges of
``fab_clk`` after the release. ``STATUS[16]`` is set by a commit and by a fabric
reset, and cleared when the fabric side loads the hold register for the pixel
side, a few pixel-clock cycles before the snapshot is taken.

A write of 1 to ``COMMIT[0]`` copies ``CTRL``, ``K``, ``BG0`` to ``BG3``,
``SPOT01``, ``SPOT23`` and ``QUANT0`` to ``QUANT3`` into the committed set and
adds one to the committed sequence number, modulo 256. With ``COMMIT[1]`` also
1, the committed restart flag toggles, and the background is reloaded from
``BG`` at the next tile that uses the new configuration. A write with
``COMMIT[0]`` = 0 does nothing.

AHB-Lite transfers
------------------

The slave samples the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and
transfers with ``ahb_hsel`` low, get a zero-wait OKAY and change nothing.
A transfer to a mapped address completes with zero wait states and OKAY. A
write takes ``ahb_hwdata`` in its data phase and the register changes at the
end of that phase. Read data comes in the data phase, and ``ahb_hrdata`` is zero outside a read
data phase. A write to a read-only register, or to ``COMMIT`` with bit 0
clear, is ignored with OKAY. AHB-Lite forbids unaligned transfers. The slave
takes the lanes of a halfword from ``ahb_haddr[1]`` alone and ignores
``ahb_haddr[1:0]`` for a word.

A transfer to an unmapped address (0x03C, 0x048 and above) or with
``ahb_hsize`` above word gets the two-cycle ERROR response: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then ``ahb_hresp`` and ``ahb_hreadyout`` high. It
changes nothing, and a read returns zero.

Where requests meet
===================

=====================================================  ================================================
case                                                   outcome
=====================================================  ================================================
write then read of one register in consecutive         the read returns the written value
transfers
two writes of one register in consecutive transfers    the second value stands
write of a configuration register while a snapshot     the snapshot carries the committed set as it
is in flight                                           was at the last commit, never the staged write
``COMMIT`` while a snapshot is in flight               the snapshot in flight carries the old set, the
                                                       change flag is set again, and the next snapshot
                                                       carries the new set
two commits before the pixel side requests             the pixel side gets the later set only, and the
                                                       sequence number skips by two
commit while a tile is landing                         the tile keeps its copy from ``of_first``; the
                                                       new set applies from the next ``of_first`` that
                                                       comes after the snapshot arrives
``ev_ready`` low at a tile boundary                    the record waits in the record buffer; the next
                                                       record completes and waits in its units; the
                                                       pass after it does not start; ingest goes on
                                                       until both banks are full
``ev_ready`` low inside a record                       the beat waits; nothing else changes until the
                                                       record buffer must take the next record
pixel reset in mid-traffic                             as the specification's *Each reset alone*
fabric reset in mid-traffic                            as the specification's *Each reset alone*; an
                                                       AHB transfer in flight is lost
first cycle after the pixel reset ends                 ``of_ready`` stays low until the snapshot
                                                       arrives; a beat offered is not taken
first cycle after the fabric reset ends                the slave takes a transfer at the first rising
                                                       edge with ``fab_rst_n`` high, and completes it
                                                       as any other
=====================================================  ================================================
