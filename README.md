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

**Release 1.4 is signed off.** It builds release 1.3's function from RTL
through the whole flow: clipped-pixel flags in the record header (bit 60 + c
of beat 0 is set when any pixel of channel c in the tile is 4,095) and the
block revision in `ID` bits 3:0, 2 from release 1.4. The die, core, macro
places and every signal pin are release 1.2's, from the generated pin table
`release/pin_table.txt`, and sign-off's `[frozen]` check keeps ports, pins,
pin order and outline against it. Each of the 61 spare clusters holds 18
cells, four of them buffers, and the clusters reach every register within
150 um, every signal pin within 200 um and every point of the rows within
300 um. Release 1.3, the metal-only change that this release replaces, was
not signed off, because its spare cells ran out of buffers
(`runs/r15_release_1_3.rst`).

- Signing run r16 (`runs/r16_release_1_4.rst`): one clean `make signoff`
  at the default thread count, in a fresh clone of commit a1592fa with
  `build/` empty, 60 min (03:44 to 04:44). Make built the base stages at the
  fingerprint's four threads.
  - `signoff/cfe.toml`: **SIGNOFF PASS**, 31 passed, and rebuilt, levels
    and faults not applicable (no such view, block or fault is listed);
    `[frozen]` 4 of 4 against release 1.2's die, rows, macros and pins;
    record within 2% of `runs/signoff.csv` in every figure.
  - Every project script passed on the routed layout: floorplan check
    (spare reaches and share within their bounds), clock report at ss, tt
    and ff, trunk report 157 of 157, trunk parasitics, scan shift through
    all eight chains, four-state check and grade check.
  - `signoff/pending` is empty.
- `signoff run signoff/cfe.toml --release` on the same build, with its own
  output folder: **SIGNOFF PASS**, 31 passed, record 17 of 17, in 51 min.
- `make handoff` in the same clone wrote every view of release 1.4 from the
  routed database in 5 min 25 s and read it back: `handoff check: pass`, 726
  figures equal in every mode and corner. `make base-fingerprint` wrote
  `release/base_fingerprint.txt` from the same DEF (477,251 instances, four
  threads), and `make base-fingerprint-check` passes on it.
- CI (`.ci/run` with an empty HOME, four threads, in a clean clone of
  commit a1592fa) passed in 19 min 48 s while the signing run used the other
  cores, and again on commit 31c067e (records and documents only since) in
  17 min 0 s while the release run used the other cores.

The table gives release 1.4's figures (signing run r16, build of commit
a1592fa) beside release 1.2's (run r14, build of commit 3f61805), each
measured by the check in the last column. Where release 1.4 sets an aim of
its own, the aim stands beside the figure.

| target | limit | release 1.4 | release 1.2 | from |
|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.699 ns worst slack, shift mode +3.126 ns | +0.619 ns, +1.429 ns | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.136 ns worst slack, both modes | +0.099 ns | sign-off |
| transition, data, every corner | 0.75 ns | no miss; worst 0.435 ns at ss (SRAM address pin) | no miss | sign-off |
| port buffers on switching outputs | every port | pass, `ev_data[63:60]` included | pass | sign-off |
| transition, clock nets, ss | 0.40 ns | 0.361 ns, 0 pins over | 0.395 ns | own clock report, sign-off's ss parasitics |
| clock slew at the registers, tt | 150 ps, aim about 135 ps | 132.1 ps | 143.9 ps | sign-off |
| pixel-clock insertion over every sink, macro pins included, ss aged | 3.5 ns | 2.851 ns | 3.261 ns | own clock report, sign-off's ss parasitics |
| pixel-clock skew over every sink, ss aged | 0.6 ns, aim about 0.4 ns | 0.452 ns, 2.400 to 2.851 ns | 0.418 ns | own clock report, sign-off's ss parasitics |
| read-port hold at the macro clock (review A-1), ss and ff | 0 ns | +0.073 ns worst at ff, +0.335 ns at ss, 416 of 416 capture registers | +0.081 ns at ff, +0.366 ns at ss | own clock report, sign-off's parasitics |
| clock trunk nets on met3/met4 at twice the width and spacing | all | 157 of 157 | 177 of 177 | own trunk report |
| trunk parasitics present and within the band | all | 157 of 157 in sign-off's three corners | 177 of 177 | own parasitics check |
| footprint | release 1.2's die, core, pins and pin order | equal; `[frozen]` 4 of 4 | | sign-off frozen |
| die area | 6,036,000 um2 | 6,035,920 um2 | 6,035,920 um2 | sign-off goals |
| utilization at the floorplan, cells at scan size, taps and macros | 46% planned | 45.98% | 46.0% | outline record |
| placed cells | 74,000 (ceiling) | 38,786 | 38,957 | sign-off |
| spare cells | about 3% | 1,098 in 61 clusters, 2.95% of the placed cells at placement, 2.83% routed | 1,024 in 64 clusters, 2.6% | own floorplan check |
| spare reach: register, signal pin, row point | 150, 200, 300 um | 146.5, 192.5, 292.6 um | 144.8 um, not bound, not bound | own floorplan check |
| tile period, sustained | 1,100 cycles | 1,055 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | 5 cycles | bench workload |
| static IR drop per rail, macros at 5 mW | 2% | 0.343% (6.18 mV) | 0.341% | sign-off |
| scan chains | 7 pixel within 10%, 1 fabric | 1,230 to 1,231 x 7 on pix_clk, 835 on fab_clk | 1,229 to 1,230, 835 | own scan shift check |
| DRC, LVS, antennas | clean | clean: DRC 236 rules, LVS 0 opens and 0 shorts, 0 antenna nets | clean | sign-off |
| power at the workload | | 129.33 mW, macros 75.56 mW | 128.84 mW | sign-off |
| coverage, mutants | | 99.4% lines, 98.5% branches; 30 of 30 mutants, 20 of 20 in control | 99.4%, 98.4%; 96.7%, 100% | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188. The worst setup path
at ss runs from `u_cooc_c3.product_first_q` to `u_cooc_c3.homogeneity_q[18]`,
and the worst hold path at ff from `u_ingest.wr_data_q[43]` to
`u_sram_b1c1.u_macro/din0[11]`.

![spare clusters](doc/spare_cells.png)

Builds of earlier releases:

| release | commit | command | threads | state |
|---|---|---|---|---|
| 1.2 | 3f61805 | `make signoff THREADS=4` | 4, its fingerprint's count, which its make does not force | signed off (`runs/r14_release_1_2.rst`) |
| 1.3 | 9549167 | `make signoff` | 4 for the base and the change, forced by its make | not signed off (`runs/r15_release_1_3.rst`) |

Known limits:

- The pixel-clock skew is 0.452 ns against the aim of about 0.4 ns (0.418 ns
  in release 1.2), within the 0.6 ns cap; the balance after routing took it
  from 0.500 ns, and no further move within its reach was found.
- The chip takes release 1.4's clock figures, views and scan patterns, not
  release 1.2's: the tree and the chains were built again, and the
  insertion fell from 3.261 to 2.851 ns (`doc/integration.rst`).
- The second mutant draw (`--seed 2`) catches 26 of 30 mutants (18 of 20 in
  control), both bars passed; its survivors are listed with their reasons in
  `doc/verification.rst`. The workload vectors are release 1.2's, with the
  ten tiles' flags typed into the bench.
- The spare plan reads the registers at global placement; the reaches are
  measured again by the floorplan check on the layout.
- The base is built and signed at four threads, the count recorded with its
  fingerprint; make builds the base stages at that count whatever
  `THREADS` says.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk; its check of the layout once the bands are gone finds
  none. The trunk report judges shapes as rectangles and searches clearance
  to 2 um; the kit's own spacing rules are judged by sign-off's DRC.
- Sign-off's DRC ran the kit's KLayout rules without the density rules
  (`[decks] density` is not set, so its note says "density was not
  checked") and without Magic's rules; the SRAMs are checked as black boxes.
  A probe of sign-off's DRC alone on the signed layout, with `density = true`
  in a scratch copy of the configuration, passed 3 of 3 in 40 min; the kit's
  density deck bounds each metal from above over the whole die, with no
  minimum and no windows. Magic's rules were not run.
- RTL equivalence rests on 20,000 random cycles for 95 of 28,997 compare
  points that the proof leaves open, and no fault is planted for sign-off's
  `faults` check.
- The hand-off's `cfe.pg.v` is linked and its supplies and connections
  checked, but not compared with the GDS by LVS; the abstract's antenna
  figures are not read back, and a test-mode capture cycle is not a
  constrained mode.

## RTL freeze

The RTL was frozen at commit a98ff77 (`COOC_LEVELS` = 6) and is frozen again
at commit a1592fa, the build of release 1.4. The freeze was lifted once, for
release 1.4, because release 1.3's metal-only change could not meet the
data transition limit (its pending row, quoted in `runs/r16_release_1_4.rst`,
and `runs/r15_release_1_3.rst`):
release 1.3's RTL, model and bench changes became the sources, `ID` bits 3:0
read 2, and the record buffer's copy of the flags went (review table,
*Release 1.4*). A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, and is recorded in `runs/`.

The outline is release 1.2's, which 46% utilization and 1.6:1 gave for the
RTL of a98ff77, and release 1.4 keeps it:

| figure | value |
|---|---|
| core | 3,094.42 x 1,933.92 um, 5,984,361 um2 |
| die | 3,103.62 x 1,944.80 um, 6,035,920 um2 |
| utilization on it, release 1.4 | 45.98% (414,225 um2 of cells at scan size, 60,918 um2 of taps, 2,276,308 um2 of macros) |

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | function, memories, clocks and resets, floorplan, clock tree, power, budgets |
| `doc/interface.rst` | ports, registers, record layout, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/verification.rst` | bench runs and what each checks |
| `doc/constraints.rst` | constraints by clock and interface, the grade set-up |
| `doc/floorplan.rst` | outline and pin table, macros, pins, power grid, clock tree, its scripted trunk and the balance after routing, spare cells and their reach |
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
| `make ci` | the test command: bench, mutants and coverage, flow through global placement with its checks, equivalence, derate check, early sign-off, floorplan check |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow to each stage, restarting from the stage whose inputs changed |
| `make signoff` | the build to GDS, its sign-off and the project's own checks on the routed layout |
| `make handoff` | GDS, abstract, timing views per corner, netlists, parasitics, stand-alone constraints, the grade set-up and the measured insertion delay in `build/cfe/handoff`, read back by `make handoff-check` |
| `make clock-report`, `make trunk-report`, `make trunk-parasitics`, `make trunk-wire-check`, `make scan-shift`, `make xcheck`, `make check-grade`, `make check-floorplan` | the project's own checks |
| `make base-fingerprint`, `make base-fingerprint-check` | the fingerprint of the routed layout's base layers, and its comparison with the committed `release/base_fingerprint.txt` |
| `make pin-table`, `make pin-table-check` | release 1.2's die, core, macros and signal pins written from a layout (done once), and a layout compared with them |
| `make picture`, `make trunk-picture`, `make spare-picture` | the pictures of the routed layout, the trunk at the root and the spare clusters over the placement |
| `make power-sources`, `make integration-tables` | the static drop's feed points and the integration notes' tables, from a new layout |

`build/` holds every result. It can be a link to a folder elsewhere.
