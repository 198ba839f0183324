================
cfe verification
================

The block is verified by one self-checking top-level testbench, ``cfe_tb``
(``tb/cfe_tb.sv`` with the package ``tb/cfe_tb_pkg.sv``), and by a reference
model in Python (``model/cfe_model.py``). Both are written from *cfe: per-cell
feature extractor* and *cfe interface*, not from the RTL. The design stands
once as ``dut`` with its parameters as built, and the bench reaches it only
through the top ports. ``scan_en``, ``test_mode`` and ``scan_in`` are held at
0.

This document describes release 1.6, which is built through the whole flow.
The bench, the model and the RTL in the tree are its sources. The patches in
``eco/`` belong to release 1.5's metal-only change and are not applied.

The bench runs in Verilator 5 (``--binary --timing``), which is how sign-off
runs it, and in the four-state simulator. Each test is selected by
``+test=NAME``, and a run may name several tests separated by commas, which
then run one after the other in one simulation. ``+seed=N`` seeds the random
choices. Sign-off adds ``+period_ns`` for ``pix_clk``. ``fab_clk`` is 20 ns
unless ``+fab_ps`` sets it, and starts at an offset of ``+fab_phase_ps``, so
the two clocks have no fixed phase. Two runs use a fabric period a few
picoseconds off 20 ns, so that the phase drifts through every value during the
run. The last line of a run is ``BENCH PASS`` only when every check passed,
else ``BENCH FAIL``. A watchdog ends a run at 3 ms of simulated time, and every
wait in the bench has its own limit. The first 40 errors are printed
(``+errors_shown=N`` changes the number).

Bench structure
===============

All stimulus is applied a quarter period after a rising edge, and every port
is sampled half a period before the next rising edge. A check therefore never
depends on the order of events within a time step, and it holds for netlists
too.

================================  =====================================================================
part                              function
================================  =====================================================================
object finder                     Queue of beats with optional gaps. While ``of_valid`` is low the data,
                                  tag, ``of_first`` and ``of_last`` carry random values. With a cadence
                                  set, a beat is presented only in the cycles that end at an edge whose
                                  number modulo the cadence equals the phase, and only while
                                  ``of_ready`` is high.
object finder monitor             Applies the framing rules of *Tile transfer* to the beats that are
                                  taken, and keeps accepted tiles with the time of their ``of_first``.
image-store monitor               Books a slot at each ``is_start`` and expects the 1,024 beats of the
                                  tile on consecutive cycles from exactly 5 cycles later.
event-processor sink              ``ev_ready`` always high, random with a set probability, held low, or
                                  dropped at a chosen beat of the next record. Checks the first/last
                                  pairing and that a waiting beat does not change.
AHB-Lite master                   Pipelined transfers of any size, IDLE and BUSY, transfers to another
                                  slave with wait states on ``ahb_hready``, and the response of every
                                  data phase.
register model                    Staged registers, committed set and sequence number, and the history
                                  of committed sets with their times and restart bits.
scoreboard                        Computes each record and the tile's image-store beats with the bench
                                  model when the record header arrives, using the committed set whose
                                  sequence number the header carries.
================================  =====================================================================

The bench model (class ``TileModel``) forms the thresholds, the running
background, the dilated masks, spots, accumulators, co-occurrence sums, edge
and clipped flags, record beats and image-store beats. The Python model does
the same independently. The two share only the pixel generator, a 32-bit
integer hash that both implement, so that a tile is named by its kind, two
levels and a seed.

Background restart in the bench model
-------------------------------------

The bench follows *Background and threshold* and the ``COMMIT`` field of
*Registers*. Every commit in the history carries its restart bit. The bench
keeps the newest set that a tile started with. A tile reloads ``M`` and ``D``
from its copy when it is the first tile after a pixel reset, or when a restart
commit lies after that newest set and no later than the set of its own copy.
Any number of restart commits in that interval give one reload.

A fabric reset discards a restart request that has not reached the hold
register. A request asserted less than one fabric period before the reset
cannot have reached it and is dropped from the history. One whose snapshot
``STATUS`` has shown, or that is older than the settle time below, has reached
the pixel side and is kept. Between the two the outcome depends on the
handshake, which the bench does not model, so a fabric reset there fails the
run with a message that names the commit. No test puts one there.

Checks in every run
===================

- ``of_ready``, ``is_start``, ``is_valid`` and ``ev_valid`` change only at a
  rising edge of ``pix_clk``, also when ``pix_rst_n`` asserts between edges
  (SR-2). The stimulus changes a quarter period after the edge, so a
  combinational path from an input to these outputs fails the same check.
- From the fourth rising edge of a pixel reset these four outputs are low and
  no beat is taken. After the release of a reset of at least four cycles
  ``of_ready`` stays low for 26 cycles. The snapshot request rises at the 20th
  edge at the earliest, after three edges of the reset synchronizer and the
  16-cycle gap. The acknowledge then needs two fabric synchronizer stages and
  the acknowledge register (over 40 ns), two pixel synchronizer stages and the
  capture, so ingest cannot raise ``of_ready`` before the 27th edge.
- Inside a tile ``of_ready`` is high from the taking of beat 15 until beat
  511 is taken. A tile in which it falls is reported once.
- ``is_tag`` keeps the tag of the last ``is_start`` until the next one, in
  every cycle and through pixel resets.
- From the first beat offered, ``ev_data`` keeps the last beat offered while
  ``ev_valid`` is low, through pixel resets too. ``ev_first`` and ``ev_last``
  keep theirs until a pixel reset, and from the fourth rising edge of a pixel
  reset until the first beat offered after it they are low.
- A record is 13 beats with ``ev_first`` on beat 0 and ``ev_last`` on beat 12.
  A new ``ev_first`` inside a record fails, unless a pixel reset came between
  the two, in which case the cut record is dropped as the event processor
  would drop it (DR-03).
- A beat offered with ``ev_ready`` low is offered again, unchanged, at the next
  edge.
- Every record is compared beat by beat with the bench model, with case
  equality, so an unknown bit fails in the four-state simulator too. The
  tile's 1,024 image-store beats are compared with the dilated masks of the
  same computation. The record's tag must match the tile's ``of_first`` and
  ``is_tag``, and its index must count the records since the last pixel reset.
  Bits 55:44 of every header are zero, and bits 63:60 of beats 1 to 12.
- The sequence number in a record must belong to a commit made before the
  tile's ``of_first``, and no commit made more than 1.5 us before it (8 us near
  a fabric reset) may be newer. The tile is then checked against that set, so
  a tile that mixed two sets, or that kept a stale set, fails (DR-01, DR-04,
  SR-1, SR-3, SR-5).
- Passes started since the last pixel reset exceed the records fully taken by
  at most two, so a stalled event processor holds the pass at the tile
  boundary.
- The header of every record is offered on the port before the first
  image-store beat of the next pass since the same pixel reset. That beat
  leaves one cycle after its pixel reached the accumulators, so the check
  holds the order on which the header's flags rest: the header reads them from
  the accumulators without a copy. Each run prints how many passes it checked
  and the smallest margin, which is 5 cycles in every run that has passes back
  to back.
- ``is_data`` is zero while ``is_valid`` is low.
- Every AHB transfer to a mapped address completes with no wait state and
  OKAY. An unmapped address, or a size above word, gets ``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then both high, and a read returns zero. With no data
  phase of its own the slave shows ``ahb_hreadyout`` high and ``ahb_hresp``
  low. Every read of ``ID`` (revision 4) or of a configuration register is
  compared with the register model on the lanes that its size selects, and a
  read of ``COMMIT`` must return zero in the bits that it does not name.
- At the end of each phase ``TILES``, ``DROPS`` and ``STATUS`` match the counts
  of the monitors and the committed sequence number, and no tile, record or
  image-store beat is left over.

Runs
====

Sign-off allows twelve runs. The three tests added for release 1.6 run after
an existing test in the run of that test's subject, so the run list keeps
every earlier run and its seed.

========================================  ==========================================================  ==================
run                                       scenarios                                                   findings
========================================  ==========================================================  ==================
``test=workload``                         Configuration and tiles read from ``tests/cases/workload    DR-07
                                          .hex``. Ten tiles back to back, object finder always
                                          valid, event processor always ready. Each record is also
                                          compared with the Python model's record in the same
                                          file. Prints ``FIGURE tile_cycles`` (longest interval
                                          between ``is_start`` after the third tile, which must be
                                          at most 1,100) and ``FIGURE pass_latency``. This run
                                          gives the activity for power.
``test=stalls +seed=2``                   Random gaps in the object finder stream and one gap of       DR-07
                                          1,500 cycles inside a tile. ``ev_ready`` held low at a
                                          tile boundary for 6,000 cycles: exactly two passes start
                                          and four tiles land, then ingest stops. ``ev_ready``
                                          random, down to 15% high, inside records.
``test=config +seed=3``                   Commits 0 to 1,075 cycles after the ``of_first`` of each    DR-04, SR-1
                                          of eight tiles, each with a random configuration. A set
                                          spread over four registers with the second half written
                                          2 us after the first while tiles land, ``STATUS``
                                          unchanged by the staged writes. Two commits in close
                                          transfers. A fabric reset across the acknowledge of the
                                          snapshot that follows a pixel reset (see below).
``test=resets +seed=4 +fab_ps=20011``     Pixel reset while a tile lands after an even number of      DR-01, DR-03,
                                          commits and while a pass runs after an odd number, with a   SR-2, SR-5
                                          tile offered in the first cycle after the release. Pixel
                                          reset at each of the 13 beat positions of a record and
                                          just after its last beat. Four 3 ns pixel resets right
                                          after a restart commit, two over a rising edge and two
                                          between edges, and four resets of the minimum four cycles
                                          there; the first tile afterwards must carry the last
                                          sequence number. Fabric resets 30 ns after a register
                                          write and after a commit, and 50 ns after a commit, with
                                          tiles and records flowing; the registers read back their
                                          defaults and later tiles use them. From the first edge
                                          after each of these releases, 20 reads of ``STATUS``,
                                          ``TILES`` and ``DROPS`` in consecutive cycles return zero
                                          in the fields from the pixel side. A pixel reset inside a
                                          fabric reset of 5 us, so that the pixel side must abandon
                                          its request after 256 cycles and repeat it. A pixel reset
                                          inside a fabric reset that ends 150 cycles after the pixel
                                          release, while the first request is up. The fabric side
                                          serves no request before it has seen ``req`` low, so
                                          ``of_ready`` stays low for 276 cycles after the release.
``test=malformed,cadence +seed=6``        Short tile (``of_last`` on beat 299), long tile (600        none, release
                                          beats), beats with no ``of_first``, ``of_first`` in         1.6 cadence
                                          mid-tile, ``of_first`` and ``of_last`` on one beat,
                                          ``of_last`` on beat 510. ``DROPS`` must be 5 and only the
                                          five good tiles give records. Then the cadence cases (see
                                          *Object finder cadence*).
``test=ahb +seed=7``                      Reset values with the pixel side still in reset; every      DR-02
                                          field written with ones and zeros; byte and halfword
                                          writes of zeros and ones over each register holding the
                                          opposite value, and reads of each lane; writes to
                                          read-only registers and to ``COMMIT`` without bit 0;
                                          unmapped addresses and sizes above word; IDLE and BUSY;
                                          wait states from another slave, with that slave's write
                                          data on the bus while a write of 0 to ``COMMIT`` waits;
                                          consecutive transfers on one register. A transfer lost to
                                          a fabric reset in its data phase and one presented during
                                          the reset. Reads and writes at each of the first three
                                          edges after the release of ``fab_rst_n``, and a commit at
                                          the first.
``test=texture +seed=8``                  Uniform tile and 3/4 checkerboard, all pixels masked, with  DR-06
                                          the record values typed in the bench: energy sum 7,872,512
                                          (1.0) and 3,936,256 (0.5) for 1,984 pairs. A uniform tile
                                          in each level that a quantizer shift of 9 reaches (up to
                                          7), so that every diagonal bin counts to 1,984.
``test=threshold,restart +seed=9``        ``k`` changed from 3 to 6 after the background update of    DR-05, SR-3,
                                          a tile and before the next ``of_first``. Restart command.   release 1.6
                                          Thresholds 3,900 + 2.5 x 120 and 4,095 + 15.94 x 4,095,     restart
                                          both saturating at 4,095, ``k`` = 0 and a threshold of 0.
                                          First tile after a pixel reset with programmed initial
                                          values. Then the restart cases (see *Background
                                          restart*).
``test=random +seed=11``, and with        Random tiles, gaps, commits with and without restart, and   DR-04, DR-07
``+seed=12 +fab_ps=19987``                event-processor stalls; quantizer shifts of 0 to 15 and
``+fab_phase_ps=11300``                   offsets over the whole range.
``test=flags +seed=13``                   Clipped and edge flags (see *Header flags*).                A-6, A-8
``test=flag_resets,reset_take +seed=14``  Pixel and fabric resets around flagged tiles (see *Header   A-6, A-8,
                                          flags*), then the port registers through a pixel reset      release 1.6
                                          (see *Port registers through a pixel reset*).               ports
========================================  ==========================================================  ==================

The cut acknowledge in ``test=config`` repeats one pixel reset of five cycles
many times, each released at the same phase of the two clocks, so that the
snapshot handshake after it runs identically. A first trial without a fabric
reset gives the edge at which ``of_ready`` rises (edge 28 after the release).
Each later trial asserts a fabric reset of three fabric cycles 20 ps after one
pixel edge or 20 ps before the next, for each cycle from eight before that
edge until two cycles in a row let the acknowledge through. A trial lets it
through when ``of_ready`` rises at the same edge as without the reset, and
cuts it when ``of_ready`` rises after the 256-cycle wait. Because ``ack``
falls as the reset asserts, both trials of a cycle must agree. With the run's
fabric phase of 3.7 ns every fabric edge lies at least 50 ps from a pixel
edge, so an ``ack`` that outlived the reset's assertion until the next fabric
edge would make the two trials of its cycle differ. The run needs the clocks
of 12.5 ns and 20 ns, which repeat their phase every 100 ns, and fails
otherwise.

DR-08 to DR-14 and SR-4 concern the layout, clocks, power and timing, and are
covered by the flow's own reports and by sign-off, not by the bench.

Port registers through a pixel reset
====================================

``ev_data`` and ``is_tag`` keep their values through a pixel reset (*cfe
interface*, *Ports*, *Event processor* and *Image store*). At the third rising
edge after ``pix_rst_n`` asserts, ``run`` is already low while the record
buffer, its fetch count and the pass controller are reset only after that
edge, so a load of either register at that edge would show a value never
offered. ``test=reset_take`` places a load at the third edge in three ways, and
the checks of every run judge the ports.

- After a take. A flagged record waits with ``ev_ready`` low, and
  ``ev_ready`` is high for the second edge after the assertion only, so that
  edge takes the beat. This is done at each beat position 0 to 11.
- Without a take. Tiles are sent one at a time with ``ev_ready`` high. The
  bench first measures the edge at which the header is loaded after the last
  image-store beat of a tile (the 27th edge after the monitor saw that beat,
  at six levels). It then places the third edge of a reset on every edge from
  one before the header load to one after the last take, 28 resets, so that the
  third edge meets the header load with no beat taken, the load of every later
  beat after the take of the one before, and every take.
- Before an ``is_start``. Tile 0x611C passes and its record is taken, then
  tile 0x601C lands. The bench measures the edge at which ``is_start`` is
  loaded after beat 511 is taken (``is_start`` is seen 6 edges later), and
  places the third edge one edge before that load, at it and one edge after
  it. ``is_tag`` must read 0x611C after each reset unless ``is_start`` was
  seen.

The sweeps check their own placement: with the header load or the
``is_start`` load at the second edge of the reset the header or ``is_start``
must appear, and with it at the third edge it must not. A last tile follows
the last reset, so that the counters are read after a tile of their own.

Background restart
==================

``test=restart`` takes its input from *Background and threshold*: ``CTRL`` =
0 (``bg_shift`` 0), ``K`` = 0 and ``BG0`` to ``BG3`` = 0x0000_0064 (mean 100,
deviation 0), committed with restart and waited for until ``STATUS`` shows the
snapshot. Tile A has border pixels of 2,000 and rows and columns 1 to 30 a
ramp from 0 to 4,095 in raster order (pixel ``n`` is ``floor(4095 n / 899)``),
in every channel. Tile B has border pixels of 0 and the same ramp. Tile C is
like B. The threshold and area of every channel of these tiles are typed in
the bench, and both the bench model and the record must give them. The
record's area is reported apart, so that a wrong reload reads as one line.

=====================  ===================  ====================================
tile                   threshold, area      reason
=====================  ===================  ====================================
A                      100, 1,024           reloaded by its restart commit;
                                            mean 1,998 and deviation 1,898 after
B, reloaded            100, 1,001           restart commit before it
B, not reloaded        1,998, 557           running mean of tile A
C after B              0, 1,023             no restart commit since B; mean 0
                                            and deviation 99 after B
=====================  ===================  ====================================

The cases are:

- one, two, three and four restart commits between A and B, each waited for
  and, separately, all in consecutive bus transfers: B reloaded, C not;
- a restart commit whose snapshot no tile took, followed by a commit without
  restart, both waited for: B reloaded;
- a fabric reset asserted 5 ns after the edge that ends a restart commit, then
  the restart configuration committed without restart: B not reloaded, because
  the request had not reached the hold register;
- a restart commit waited for, then a fabric reset and the same commit
  without restart: B reloaded, because the pixel side kept the request.

Object finder cadence
=====================

``test=cadence`` sets the object finder to present beats only on even
cycles, only on odd cycles, and on one cycle in four at each of the four
phases, and to present its next beat in such a cycle when ``of_ready`` is
high. Two tiles (a cell tile and a noise tile) are sent at each cadence under
a random configuration, and every record is checked. A bounded wait of twice
``512 x cadence + 200`` cycles fails the run when the two tiles have not
landed, clears the queue and resets the pixel side, so a hung tile ends in
``BENCH FAIL`` and the next cadence still runs. The check of ``of_ready``
inside a tile reports the first cycle of a tile in which the object finder
could not present. Two tiles land in 2,063 cycles at half rate and 4,109 at
quarter rate.

Header flags
============

The header carries a clipped flag per channel in bits 63:60 and an edge flag
per channel in bits 59:56 (*cfe interface*, *Record layout*). The bench model
sets clipped flag ``c`` when any pixel of channel ``c`` is 4,095, and edge flag
``c`` when any of the 124 border pixels of channel ``c`` has its dilated mask
set, so every record of every run is compared with them.
``tests/cases/workload.hex`` holds release 1.2's records, so the flags of the
ten workload tiles are typed in the bench from the Python model (clipped 0x1
for the third tile and 0xE for the seventh; edge 0xF, 0xE, 0xF, 0xF, 0, 0, 0,
0x2, 0xF and 0). Each record of the two flag runs is also checked against the
flags that the test intended.

A clipped tile is a cell tile below 3,200 with chosen pixels set to 4,095. An
edge tile is flat between 100 and 249 under a threshold near 360, and the test
sets chosen pixels to 1,500 or more, so exactly those pixels have their raw
mask set.

=================================  ===================================================================
run                                scenarios
=================================  ===================================================================
``test=flags +seed=13``            Clipped: with every threshold saturated at 4,095, so that no pixel
                                   is masked, and again with a threshold of 360, so that every clipped
                                   pixel is: a clipped pixel in each channel alone at a random place,
                                   each channel clipped at the tile's first or last pixel, all channels
                                   at both, and 4,094 at the first, the last and 40 random pixels of
                                   every channel (no flag). Clipped and clean tiles back to back, and
                                   whole tiles at 4,095 and 4,094.
                                   Edge: each channel alone with one masked pixel on each of the four
                                   sides. Raw masks on row 1, row 30, column 1 or column 30 only, which
                                   reach the border through the dilation (1111), and on rows and
                                   columns 2 and 29, which do not (0000). Rows 10 to 12 of column 31
                                   (1111) and (29, 29) alone (0000), the two cases of a border decode
                                   ahead of P4. Each corner alone, (31, 31) alone, and a raw mask over
                                   rows and columns 2 to 29 (0000, area 900). Border pixels at the
                                   threshold of 360 itself (0000) and at 4,095 under a saturated
                                   threshold (edge 0000, clipped 1111). Clipped and edge flags together
                                   and apart. Masked blocks of 16 x 16 at 2,000 that give ``S_hom`` of
                                   65,536 or more, with every texture beat checked for ``S_hom`` in
                                   bits 59:41.
                                   For each kind, eight tiles of different flags with the event
                                   processor stalled for 2,500 cycles at the last beat of a record and
                                   then at a header, exactly two passes ahead of the records taken.
``test=flag_resets +seed=14``      Pixel reset in mid-pass after the flagged pixels, and while a
                                   flagged tile lands, each followed by clean tiles. Pixel reset with a
                                   flagged header waiting, which stays on ``ev_data`` through the reset
                                   and the next pass, and after beat 5 of another record. A record
                                   whose last beat is taken at the third edge after the reset asserts,
                                   then one that must have index 0. A pixel reset inside a fabric reset
                                   that ends while the first request is up, with ``STATUS`` read 25
                                   times while the pixel side holds no snapshot. ``ID`` read as a word,
                                   a byte and a halfword from the first edge after a fabric reset that
                                   asserts while a flagged tile is in its pass (0xCFE1_0064 at six
                                   levels). A pixel reset in the pass of a flagged tile with
                                   ``ev_valid`` low since the record before, then 2,000 idle cycles and
                                   a clear pass, with ``ev_data`` unchanged throughout.
=================================  ===================================================================

Rows and columns of the four windows
------------------------------------

The RTL decodes the border once, from window 3's P4 row and column, for all
four channels. That is right only while the four windows' P4 row and column
registers hold the same values. A checker bound into ``cfe``
(``tb/cfe_window_rows.sv``) asserts at every rising edge of ``pix_clk`` at
which any window's P4 result is valid that ``result_row_q`` and
``result_col_q`` of the four windows are equal. Sign-off's bench may not reach
inside the design, so the checker is not in the sign-off bench.
``make window-rows``, a step of ``make ci``, runs it in the four-state
simulator with the twelve runs and then on a copy of the RTL whose window 1
takes column bit 0 inverted in row 7, which it must stop
(``scripts/window_rows.sh``). On release 1.6 every run passes, comparing from
3,072 (``ahb``) to 91,942 (``flag_resets,reset_take``) cycles with a P4
result, and the bad copy is stopped at row 7, column 1 of window 1.

Reference model
===============

``model/cfe_model.py`` models the fabric-side registers, commits and restart
requests, the pixel side's framing, snapshots, configuration copies and
background, and produces the record and image-store beats of each accepted
tile. A restart commit sets a request on the fabric side, which the hold
register takes with the next snapshot. The pixel side keeps it through later
snapshots until a tile's copy takes it, and a fabric reset drops a request that
no snapshot has taken. ``python3 model/cfe_model.py vectors`` writes
``tests/cases/workload.hex``, with the workload's register writes, its tiles and
the expected records for each ``COOC_LEVELS`` from 6 to 10.

The unit tests run from the repository root (``python3
model/test_cfe_model.py``). They check the uniform and 3/4 checkerboard
records, the saturating threshold, the background update, the framing of
malformed tiles, register lanes, commits and ``ID`` revision 4, the clipped and
edge flags case by case with the workload's flags, and that
``tests/cases/workload.hex`` is what the model writes apart from the header
flags. The restart tests take the tiles of *Background restart*: one to four
restart commits, each with a snapshot or all before one, give one reload of
tile B and none of tile C; a request is kept through a later snapshot without
restart; a fabric reset before the snapshot drops it and one after the
snapshot keeps it; the first tile after a pixel reset reloads. All 29 tests
pass. On a copy of the model with release 1.5's committed flag that each
restart commit toggles, the test of one to four commits fails at two (1,998
and 557 against 100 and 1,001), and so does the test of the fabric reset
before the snapshot.

Points left open by the specification
=====================================

The tests keep clear of behaviour that the specification does not fix or that
the bench cannot observe:

- The configuration copy of a tile that is later dropped is visible in no
  record. Such a tile counts as started, so a restart request that its copy
  took is used up by it. The malformed tiles are not sent near a restart
  commit.
- A pixel reset shorter than four cycles may or may not reset the pixel side.
  After a 3 ns pulse the bench lets the next record index tell which happened,
  and checks the sequence number strictly only when the pixel side was reset.
- A fabric reset between one fabric period after a restart commit and the
  arrival of its snapshot may or may not discard the request (see *Background
  restart in the bench model*).
- The read value of ``COMMIT[1:0]`` is not checked.

Results
=======

With ``COOC_LEVELS`` = 6 every run passes, in Verilator through sign-off and
in the four-state simulator. The figures below come from ``signoff run
signoff/cfe.toml --only lock,design,bench,coverage,mutants -j 8`` on the
release 1.6 sources.

=========================  ============================================
figure                     value
=========================  ============================================
bench runs                 12 of 12 pass
``tile_cycles``            1,055
``pass_latency``           5
simulation, all runs       5.6 s
line coverage              99.4% (690 of 694)
branch coverage            98.5% (264 of 268)
mutants caught, all        30 of 30 (one proved equivalent and replaced)
mutants caught, control    20 of 20
=========================  ============================================

Lines and branches not reached are the weights of distances 6 to 9 in
``cfe_cooc``, which six levels never give.

A second draw (``--only mutants --seed 2``) catches 26 of 30 mutants over all
modules (two proved equivalent and replaced) and 19 of 20 in control logic,
which passes both bars. Sign-off's proof did not decide the five survivors
within its time. Each changes nothing at the ports that the specification
fixes, as read from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - reason no test can catch it
   * - the pixel-side snapshot register never reset
     - a tile's copy is taken only after a capture since the last reset, and
       every capture overwrites the register. Its restart field keeps a
       request from before the reset, which the first tile after the reset
       takes, and that tile reloads the background in any case
   * - the pass releases its bank at position 1,020 instead of 1,022
     - the last read of the bank is at position 1,021, and port ownership
       changes two edges after the release, so every read is served. Only
       the write ownership comes two cycles earlier, which can raise
       ``of_ready`` earlier while ingest waits for a bank, a count of cycles
       that *cfe interface* leaves free
   * - test enable of a co-occurrence row's clock gate inverted
     - the row is then clocked in every cycle. With no increment it loads its
       own value, and after the drain has passed it shifts zeros, so only the
       power changes
   * - co-occurrence idle term of the pass start stuck at 1
     - ``idle`` rises at the same edge as the co-occurrence result, and the
       pass start also waits for ``record_take``, which needs that result, so
       the term never decides a start
   * - delayed record-sent flag never reset
     - without its reset it is cleared through its input at the first edge
       inside the pixel reset, while the record counter that reads it is
       still held in reset

Release 1.6 against release 1.5
-------------------------------

The bench was also run on release 1.5's RTL (release 1.4's sources at the
release 1.5 commit with ``eco/rtl.patch`` applied), in Verilator and in the
four-state simulator, with the same results in both. Each new test fails
there and passes on release 1.6.

=====================  ===================================================  =====================
test                   first errors on release 1.5                          release 1.6
=====================  ===================================================  =====================
``reset_take``         ``ev_data`` changed with ``ev_valid`` low at each    57 records, pass
                       beat position 0 to 11 after a take, at the header
                       load without a take (0x0F0000000601E302 loaded,
                       0x04B0C0086AB0016E offered last) and at every later
                       load of the sweep; ``is_tag`` changed to 0x601C
                       without ``is_start``
``restart``            tile B has area 557 in every channel after two and   30 records, pass
                       after four restart commits, waited for and in
                       consecutive transfers; area 1,001 after a fabric
                       reset 5 ns after a restart commit
``cadence``            ``of_ready`` low after beat 510 at every cadence,    12 records, pass
                       and 0 of 2 tiles landed within the bounded wait
=====================  ===================================================  =====================

Of the runs before release 1.6, ``ahb`` and ``flag_resets`` fail there on
``ID`` revision 3, and ``stalls`` and both ``random`` runs on ``of_ready``
falling while beat 511 is due after a gap. ``workload``, ``config``,
``resets``, ``texture`` and ``flags`` pass.

Faults planted in the restart logic
-----------------------------------

Each fault below was put into a copy of the release 1.6 RTL and run with the
twelve runs in the four-state simulator.

===========================================================  ============================================
fault                                                        runs that fail
===========================================================  ============================================
fabric side keeps no request until the hold register loads   ``texture``, ``random`` seed 11,
                                                             ``threshold,restart``, ``flags``
request taken by a snapshot lost at the next capture         ``threshold,restart``
snapshot's request not cleared when a copy takes it          ``resets``, ``random`` seed 11,
                                                             ``threshold,restart``, ``flags``
copy's request not cleared by a tile start                   ``resets``, ``random`` seed 11,
                                                             ``threshold,restart``, ``flags``
fabric reset does not clear the request                      ``threshold,restart``
reload only after a pixel reset                              ``texture``, ``random`` seed 11,
                                                             ``threshold,restart``, ``flags``
copy's request replaced at the next ``of_first``             none
===========================================================  ============================================

The last fault changes ingest only when a configuration copy is taken while
the copy before it still holds a request and its tile has not started. Worked
through ingest's framing, the next ``of_first`` is taken at the earliest at the
edge at which the tile of the one before starts, where the fault gives the same
request, so no run reaches it and no sequence was found in which it shows.
The term that the fault takes away, which passes a request from a copy whose
tile has not started to the next copy, therefore does no work under the
present framing. It stays in release 1.6, whose layout was signed with it,
and is listed as a weakness: a layout built without it (run record *Release
1.6*, r18f and r18g) did not pass the trunk stage in the time left.

Not covered
===========

- The shift mode and the scan chains. Scan is inserted after the floorplan, and
  the scan shift simulation through every chain is a separate project check.
- Gate-level simulation, which sign-off runs on the synthesized and the final
  netlist with the same bench, is not part of the runs above.
- The gap that the pixel side leaves after abandoning a request is not
  specified, so it is not measured. Only the repeated request and the snapshot
  that follows are checked.
- The bounds on the snapshot's arrival (32 pixel-clock cycles), on the status
  lag (16 fabric-clock cycles) and on the counting of ``TILES`` and ``DROPS``
  (8 pixel-clock cycles) in *cfe interface* are not checked to the cycle. The
  bench allows 1.5 us for a snapshot and reads the counters after the bench's
  own queues are empty.
- Only ``COOC_LEVELS`` = 6 is simulated. The vectors hold the records for 6 to
  10, and the bench takes the section for the level it is built with.
