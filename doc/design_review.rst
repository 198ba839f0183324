=============
Design review
=============

The plan of ``cfe`` was reviewed before design work by readers who had only
the requirements and the plan, and who worked concrete cases through it. A
second review of the plan added the cases SR-1 to SR-5. Each row gives the
failing case, the fix now in the specification, and the test or run that
covers it. Test names are the bench runs of *cfe verification*.

First review
============

=====  ========  ===============================================  ===============================================  ==========================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==========================================
DR-01  serious   A toggle per snapshot left the pixel side        Four-phase handshake requested by the pixel      bench ``test=resets``: pixel reset after
                 without a snapshot after a pixel reset that      side after its reset and on every change; the    an even and an odd number of commits,
                 followed an even number of writes. A fabric      hold register has no reset.                      fabric reset 30 ns after a write
                 reset 30 ns after a write cleared the held
                 word while it was sampled.
DR-02  serious   A reset synchronizer on the AHB side lost a      ``fab_rst_n`` used without a synchronizer, its   bench ``test=ahb``: read and write at each
                 transfer at the first edges after the release    recovery and removal timed with the 9 ns input   of the first three edges after the
                 and still answered OKAY.                         delay.                                           release; sign-off recovery and removal
DR-03  serious   A pixel reset in mid-record followed by a full   ``ev_first`` on the first beat; a cut record is  bench ``test=resets``: pixel reset at
                 record looked like one long record.              never resumed.                                   every beat position of a record
DR-04  moderate  A snapshot applied at tile start landed in       Configuration copy taken at ``of_first`` and     bench ``test=config``: commits at several
                 another tile's life, mixing two                  kept with the bank; the record carries its       points of a tile's life
                 configurations.                                  sequence number.
DR-05  moderate  Mean and deviation of 0 after reset masked       Initial values from ``BG0`` to ``BG3`` after     bench ``test=threshold``: first tile after
                 every pixel; mean 3,900, deviation 120, k 2.5    reset and restart; threshold formed in 17 bits   reset, saturating case; model unit test
                 wrapped to 104 in 12 bits.                       and saturated at 4,095.
DR-06  serious   Energy over the folded bins gave 1.0 for a 3/4   Energy sum 2 C(i,i)^2 + C(i,j)^2; contrast and   bench ``test=texture``: uniform and
                 checkerboard.                                    homogeneity sums of the symmetric matrix.        checkerboard tiles; model unit test
DR-07  serious   A record taken at pass end carried the previous  A record is complete only with the last          bench ``test=workload``: every field of
                 tile's texture.                                  products and the whole reduction in.             every record, back to back
DR-08  moderate  An early macro clock starts the next precharge   Macro clocks 0 to 0.15 ns after their capture    own clock report after the tree
                 before the capture edge, unseen by timing.       registers' clock.
DR-09  serious   ``dout1`` nets from the outer edge break the     Tapped rows in the outer strips, first buffer    placed electrical check of every ``dout``
                 27.56 fF pin limit.                              within 100 um of the pin.                        net; half-cycle slack per macro
DR-10  serious   The cell ceiling of 74,000 lets a runaway        None: the limit is a ceiling. ``COOC_LEVELS``    trial synthesis count per unit in runs/;
                 synthesis pass.                                  holds the planned size.                          placed cells in the README
DR-11  serious   Insertion, skew and the aging derates bind       Own insertion and skew report over every         own derate check in CI; own clock report
                 nowhere in sign-off.                             pixel-clock sink; own derate check.
DR-12  moderate  Pair decode, bin select and the add in one       Registered 2-bit increment per bin.              placed timing of the bin loop
                 cycle exceed the period.
DR-13  note      The 512x32 macro has only a 25 C typical view.   None possible; every SRAM figure is an           documents and README
                                                                  estimate.
DR-14  note      The 2% drop holds only with met4 straps across   met4 straps across the band, strips and          sign-off ``ir``
                 the band.                                        channels.
=====  ========  ===============================================  ===============================================  ==========================================

Second review
=============

=====  ========  ===============================================  ===============================================  ==========================================
id     severity  failing case                                     fix                                              covered by
=====  ========  ===============================================  ===============================================  ==========================================
SR-1   serious   A configuration written in two bus transfers     Staged registers and ``COMMIT``, which copies    bench ``test=config``: second write
                 can reach a tile half written.                   the whole set in one cycle.                      delayed 1 us with a tile landing
SR-2   serious   An asynchronous pixel reset changes handshake    Reset assertion synchronized too; the port       bench ``test=resets``: outputs change
                 outputs between the neighbours' clock edges.     registers are cleared through D first.           only at clock edges
SR-3   moderate  The threshold was formed with the old ``k``      Copy taken at ``of_first`` before the threshold  bench ``test=threshold``: ``k`` changed
                 before ``of_first`` took the new copy.           is formed.                                       between the update and ``of_first``
SR-4   serious   Clock nets between the trunk taps and the last   The double-width rule applies to every clock     own trunk report traced from the clock
                 buffers escaped the double-width rule.           net that drives a clock buffer or gate, in       ports
                                                                  both trees.
SR-5   serious   After a short pixel reset an old acknowledge     ``req`` low for 16 cycles after the reset and    bench ``test=resets``: 3 ns pixel reset
                 passed a pre-reset snapshot off as new.          until the synchronized ``ack`` is low.           after a commit
=====  ========  ===============================================  ===============================================  ==========================================

DR-08 and SR-4 are not yet met by the layout: the clock report finds 12 of
16 macro clock pins outside their window, and the trunk report finds met1
and met2 wiring on every trunk net. Both stand as open items of the
sign-off.
