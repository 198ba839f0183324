# cfe: per-cell feature extractor

`cfe` takes the 32 x 32 pixel tile of every cell that an imaging flow
cytometer's object finder detects, four 12-bit channels at a time. It stores
each tile in one of two banks of SRAM while it processes the previous one,
and sends a 13-beat feature record per tile to the event processor (area,
intensity, sum of squares, peak, spot count and co-occurrence texture per
channel) and the pixels with their dilated masks to the image store. Software
configures it over AHB-Lite. It is one flat level on sky130hd with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, closed for the long-life grade at
80 MHz.

![layout](doc/layout.png)

## Status

**Release 1.6 is signed off.** Release 1.6 carries release 1.5's function
(the clipped and edge flags of the record header) with three mends at the
ports, and reads 4 in `ID` bits 3:0:

- `ev_data` and `is_tag`, which keep their values through a pixel reset, no
  longer load a new value at the third rising edge after `pix_rst_n`
  asserts (the record and tag loads wait for `run`);
- every restart commit (`COMMIT` = 3) reloads the background once, at the
  first tile that uses a set committed with it or after it, however many come
  before that tile (release 1.5 lost the reload for an even number);
- `of_ready` stays high until beat 511 of a tile is taken, whatever cadence
  the object finder presents beats at (ingest counts only beats taken).

It is built through the whole flow on release 1.2's die, core, macro places,
signal pins and supply straps, so every cell, the clock tree and the scan
chains are its own. Release 1.5, a metal-only change on release 1.4's
layout, is superseded; its patches, change scripts and configuration stay in
the tree and run at commit 9be67f7 (`eco/`, `flow/eco_*`,
`signoff/cfe_eco.toml`).

- Signing run r18 (`runs/r18_release_1_6.rst`): one clean `make signoff`
  at the default thread count, in a fresh clone of commit cb7ee82 with
  `build/` empty, 37.2 min (00:43 to 01:20 UTC). Make built the base stages at
  the fingerprint's four threads; the rebuilt layout equals
  `release/base_fingerprint.txt` (5eced5ec2567499d).
  - `signoff/cfe.toml`: **SIGNOFF PASS**, 31 passed, and rebuilt, levels and
    faults not applicable; `[frozen]` 4 of 4 against release 1.2's pins; DRC
    ran the kit's 236 KLayout rules with the density rules; `record` 17 of 17
    against `runs/signoff.csv`.
  - Every project script passed: floorplan check, clock report at ss, tt and
    ff with the read-port hold (A-1), trunk report 326 of 326, trunk
    parasitics, scan shift through all eight chains, four-state check and
    grade check. `signoff/pending` is empty.
- `signoff run signoff/cfe.toml --release` on the same build, with its own
  output folder: **SIGNOFF PASS** under the release bars, 31 passed, in
  26.9 min.
- `make handoff` in the same clone wrote every view from the signed database,
  and `make handoff-check` read it back: `handoff check: pass` (726 of 726
  figures in every mode and corner, `cfe.pg.v` linked with every supply pin
  on its net, the grade set-up rerun in a bare folder). `make
  integration-tables` wrote the integration notes' tables from it.
- CI (`.ci/run` with an empty HOME, four threads, in a clean clone of
  commit cb7ee82) passed in 21 min 14 s while the signing run used the other
  cores, and again in a clean clone of 568092b, after the records, in 18 min
  5 s.
- Commits after cb7ee82 change only documents and records (the review table,
  floorplan and integration notes with the hand-off's tables, the run record
  and this README); no source, script or setting.

The table gives release 1.6's figures (signing run r18, build of commit
cb7ee82) beside release 1.5's (run r17).

| target | limit | release 1.6 | release 1.5 | from |
|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.487 ns worst slack, shift mode +1.336 ns | +0.698 ns, +3.116 ns | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.131 ns | +0.135 ns | sign-off |
| transition, data, every corner | 0.75 ns | no miss on any cell pin; SRAM pins below | no miss on cell pins | sign-off |
| transition, SRAM `addr0`, `addr1`, `wmask0` (the kit's own limit) | 0.04 ns | **missed**: worst 0.511 ns at ss (`u_sram_b0c2` `addr1[8]`); these pins are held to the 0.75 ns data limit instead, because no cell meets 0.04 ns | missed, 0.435 ns | sign-off, listed macro pins |
| transition, clock nets, ss | 0.40 ns | 0.360 ns | 0.361 ns | own clock report, sign-off's ss parasitics |
| clock slew at the registers, tt | 150 ps | 131.1 ps | 144.0 ps | sign-off |
| pixel-clock insertion over every sink, ss aged | 3.5 ns | 3.044 ns | 2.852 ns | own clock report |
| pixel-clock skew over every sink, ss aged | 0.6 ns, aim about 0.4 ns | 0.322 ns | 0.452 ns | own clock report |
| read-port hold at the macro clock (A-1), ff and ss | 0 ns | +0.076 ns at ff, +0.344 ns at ss | +0.073 ns, +0.335 ns | own clock report |
| clock trunk nets and their parasitics | all | 326 of 326 | 157 of 157 | own trunk report and parasitics check |
| footprint | release 1.2's | `[frozen]` 4 of 4 against release 1.2's pins | `[frozen]` 7 of 7 against release 1.4 | sign-off frozen |
| die area | 6,036,000 um2 | 6,035,920 um2 | 6,035,920 um2 | sign-off |
| placed cells | 74,000 (ceiling) | 40,101 | 38,786 | sign-off |
| spare cells | about 3% | 1,188 in 66 clusters, 2.96% of the routed layout's placed cells (3.16% at placement); farthest register 138.3 um | 1,098 in 61 clusters, 56 used | own floorplan check |
| tile period, sustained | 1,100 cycles | 1,055 cycles | 1,055 cycles | bench workload |
| static IR drop per rail | 2% | 0.343% | 0.344% | sign-off |
| scan chains | 7 pixel within 10%, 1 fabric | 1,231 to 1,232 x 7, 835 | 1,231 to 1,233 x 7, 835 | own scan shift check |
| DRC with density, LVS, antennas | clean | clean | clean | sign-off |
| power at the workload | | 129.58 mW | 129.39 mW | sign-off |
| coverage, mutants | | 99.4% lines, 98.5% branches; 30 of 30, 20 of 20 in control | 99.4% lines, 98.5% branches; 30 of 30, 20 of 20 in control | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188. The worst setup path
at ss runs from `u_cooc_c3.read_first_q` to `u_cooc_c3.pairs_q[10]`, and the
worst hold path at ff from the input `of_data[7]` to
`u_ingest.skid_data_q[7]`.

![spare clusters](doc/spare_cells.png)

Builds of earlier releases:

| release | commit | command | threads | state |
|---|---|---|---|---|
| 1.2 | 3f61805 | `make signoff THREADS=4` | 4, its fingerprint's count, which its make does not force | signed off (`runs/r14_release_1_2.rst`) |
| 1.3 | 9549167 | `make signoff` | 4 for the base and the change, forced by its make | not signed off (`runs/r15_release_1_3.rst`) |
| 1.4 | a1592fa | `make signoff` | 4 for the base stages, forced by its make | signed off (`runs/r16_release_1_4.rst`) |
| 1.5 | 9be67f7 (signed at 8a865ef) | `make signoff` | 4 for the base stages, forced by its make | signed off as a metal-only change on release 1.4 (`runs/r17_release_1_5.rst`), superseded by release 1.6 |

Known limits and open items:

- The kit's 0.04 ns transition limit on the SRAM's `addr0`, `addr1` and
  `wmask0` pins is missed (worst 0.511 ns at ss, table above). No cell meets
  it, so the grade's run-time SRAM view drops it and sign-off holds those pins
  to the 0.75 ns data limit as listed macro pins; this is the one limit in
  which the grade loosens the kit (`doc/constraints.rst`).
- Ingest passes a restart request from a configuration copy whose tile has
  not started to the next copy. Under the present framing a copy is never
  replaced before its tile starts, so the term does no work, and a fault that
  drops it survives every bench run. It stays because the layout was signed
  with it: the netlist without it did not pass the trunk stage in this
  session (`runs/r18_release_1_6.rst`, r18f and r18g).
- The trunk stage shifts one cell when stacks find no room, and on that
  netlist it shifted the same other cell in four rounds while three nets
  stayed unrouted (r18g). The spare stage stops with an error when the plan
  puts two clusters in one 25 um naming square (r18f); a spacing rule that
  prevents it changed release 1.6's plan, and that layout failed the clock
  transition at ss (r18h), so it is not in the flow.
- The pixel-clock tree of this netlist is deeper than release 1.4's (326
  trunk nets against 157, with single-load `clkbuf_1` stages that the tree
  builder adds); insertion is 3.044 ns of the 3.5 ns cap, 0.19 ns more than
  release 1.5, and skew 0.322 ns.
- A restart request that the hold register has taken is lost, with its set,
  when the handshake that carries it is abandoned. At the rated clocks that
  happens only with a fabric reset or a stopped `fab_clk`, which
  *cfe interface* now rules out while `STATUS[16]` is set.
- The bounds that *cfe interface* now gives for the snapshot's arrival
  (32 pixel-clock cycles), the status lag (16 fabric-clock cycles) and the
  counting of `TILES` and `DROPS` (8 pixel-clock cycles) are not checked to
  the cycle by the bench.
- A second mutant draw (`--seed 2`) gives 26 of 30 and 19 of 20 in control;
  the survivors are listed with their reasons in `doc/verification.rst`.
- The base is built and signed at four threads, the count recorded with its
  fingerprint; make builds the base stages at that count whatever
  `THREADS` says.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk; its check of the layout once the bands are gone finds
  none. The trunk report judges shapes as rectangles and searches clearance
  to 2 um; the kit's own spacing rules are judged by sign-off's DRC.
- Sign-off's DRC runs the kit's KLayout rules with the density rules, not
  Magic's rules; the SRAMs are checked as black boxes.
- RTL equivalence rests on random cycles for the compare points that the
  proof leaves open (96 of 29,006), and no fault is planted for sign-off's
  `faults` check.
- The hand-off's `cfe.pg.v` is linked and its supplies and connections
  checked, but not compared with the GDS by LVS; the abstract's antenna
  figures are not read back, and a test-mode capture cycle is not a
  constrained mode.

## RTL freeze

The RTL was frozen at commit a98ff77 (`COOC_LEVELS` = 6). The freeze was
lifted for release 1.4, because release 1.3's metal-only change could not
meet the data transition limit (`runs/r16_release_1_4.rst`), and for release
1.6, because three rules of *cfe interface* failed at release 1.5's ports
and a metal-only change could not mend them all (review table, *Release
1.6*). Release 1.5's patches became the sources, with the three mends and
`ID` revision 4, and the RTL is frozen again at the build of release 1.6. A
later change to `rtl/` needs a reason from a report, a review finding or a
failing test, and is recorded in `runs/`.

The outline is release 1.2's, which 46% utilization and 1.6:1 gave for the
RTL of a98ff77, and releases 1.4 and 1.6 keep it:

| figure | value |
|---|---|
| core | 3,094.42 x 1,933.92 um, 5,984,361 um2 |
| die | 3,103.62 x 1,944.80 um, 6,035,920 um2 |
| utilization on it, release 1.6 | 45.98% (414,596 um2 of cells at scan size, 60,918 um2 of taps, 2,276,308 um2 of macros) |

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | function, memories, clocks and resets, floorplan, clock tree, power, budgets |
| `doc/interface.rst` | ports, registers, record layout, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/verification.rst` | bench runs and what each checks |
| `doc/constraints.rst` | constraints by clock and interface, the grade set-up |
| `doc/floorplan.rst` | outline and pin table, macros, pins, power grid, clock tree, its scripted trunk and the balance after routing, spare cells and their reach, changes in metal |
| `doc/integration.rst` | hand-off views, pins, supplies, clocks and measured insertion delay, resets, test, read-back |
| `doc/test_scripts.rst` | the project's own checks: four-state, scan shift, clock report, trunk report, trunk wiring, trunk parasitics, base fingerprint, pin table |
| `runs/runs.rst` | table of runs and the record of each deciding run |
| `tools/README.rst` | the tools each step uses and their versions |

## Tools

The build needs the installed sky130A kit (`$PDK_ROOT`), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Magic, Netgen, Verilator and
the sign-off command `signoff`, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools that the flow runs are
named in `tools/README.rst`, and only `tools/` refers to them.

## Use

| command | result |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, four-state check, window rows check, flow through global placement, equivalence, derate check, early sign-off, floorplan check |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow to each stage, restarting from the stage whose inputs changed |
| `make signoff` | the build to GDS, its sign-off and the project's own checks on the routed layout |
| `make handoff` | GDS, abstract, timing views per corner, netlists, parasitics, stand-alone constraints, the grade set-up and the measured insertion delay in `build/cfe/handoff`, read back by `make handoff-check` |
| `make clock-report`, `make trunk-report`, `make trunk-parasitics`, `make trunk-wire-check`, `make scan-shift`, `make xcheck`, `make check-grade`, `make check-floorplan`, `make window-rows` | the project's own checks |
| `make base-fingerprint`, `make base-fingerprint-check` | the fingerprint of the routed layout's base layers, and its comparison with the committed `release/base_fingerprint.txt` |
| `make pin-table`, `make pin-table-check` | release 1.2's die, core, macros and signal pins written from a layout (done once), and a layout compared with them |
| `make picture`, `make trunk-picture`, `make spare-picture` | the pictures of the routed layout, the trunk at the root and the spare clusters over the placement |
| `make power-sources`, `make integration-tables` | the static drop's feed points and the integration notes' tables, from a new layout's hand-off |

`build/` holds every result. It can be a link to a folder elsewhere.
