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

Release 1.2 is the build of commit 3f61805 (the flow of commit 3c77836; the
commits after it add only records, documents, pictures and the base
fingerprint), made at four threads. It adds 64 clusters of spare cells
(1,024 cells, 2.6% of the placed cells) and a clock tree balanced once more
after routing, judged on sign-off's own parasitics: `pix_clk` skew 0.418 ns
over every sink, 0.182 ns under the 0.6 ns cap. **The block is signed off.**

- Signing run (`make signoff THREADS=4` in a clean clone of 3f61805 with
  `build/` empty, record `runs/r14_release_1_2.rst`): SIGNOFF PASS, 30
  checks passed (frozen, rebuilt, levels and faults not applicable),
  `record` 17 of 17 against `runs/signoff.csv`, and every project script
  passed; `signoff/pending` is empty.
- Release run (`signoff run signoff/cfe.toml --release` on the same build,
  22 min 36 s): SIGNOFF PASS, 30 checks passed.
- `make handoff` and `make handoff-check` on the same build: every read
  passed (the grade set-up in a bare folder, GDS labels, three views,
  6 x 726 constraint figures, `cfe.pg.v` linked with every supply pin
  checked); the ss view gives sign-off's +0.619 ns of setup.
- Base fingerprint of the same build committed in
  `release/base_fingerprint.txt`; `make base-fingerprint-check` passes on
  it and fails on the committed moved-cell case.
- CI (`.ci/run` with an empty HOME, four threads) passed in a clean clone of
  commit b0bbfe5, which added these figures, in 6 min 10 s; its placement
  check counts the 64 spare clusters.

The first build of release 1.2 (the flow of bbf92ce) passed sign-off after
its figures were re-recorded, but missed the constraints' 0.40 ns clock
transition limit at 0.496 ns; the second build took the leaf drivers into
the clock buffer family and lowered the trunk's transition aim, which met
the limit and the skew aim (`runs/r14_release_1_2.rst`).

![trunk wiring at the root inverter](doc/trunk_closeup.png)

The close-up shows the trunk at the root inverter below the `pix_clk` pin:
met4 (red) from the pin, met3 (green) of the rule's width along the rows'
middle lines, and the via stacks on the inverter's pins.

Figures are from the signing run of release 1.2 (`runs/r14_release_1_2.rst`,
build of commit 3f61805), measured by the check in the last column; release
1.1's are in brackets.

| target | limit | measured | from |
|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.619 ns worst slack, shift mode +1.429 ns (+0.736, +1.803) | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.099 ns worst slack, both modes (+0.122) | sign-off |
| transition, data | 0.75 ns | no miss (electrical 19 of 19) | sign-off |
| transition, clock nets, ss | 0.40 ns | 0.395 ns, 0 pins over (0.424 ns, 6 pins) | own clock report, sign-off's ss parasitics |
| clock slew at the registers, tt | 150 ps | 143.9 ps (146.6) | sign-off |
| pixel-clock insertion over every sink, macro pins included, ss aged | 3.5 ns | 3.261 ns (3.083) | own clock report, sign-off's ss parasitics |
| pixel-clock skew over every sink, ss aged | 0.6 ns, aim about 0.4 | 0.418 ns, 2.842 to 3.261 ns, 0.182 ns under the cap (0.555) | own clock report, sign-off's ss parasitics |
| read-port hold at the macro clock (review A-1), ss and ff | 0 ns | +0.081 ns worst at ff, +0.366 ns at ss, 416 of 416 capture registers (+0.075, +0.320) | own clock report, sign-off's parasitics |
| clock trunk nets on met3/met4 at twice the width and spacing | all | 177 of 177 pass | own trunk report |
| trunk parasitics present and within the band | all | 177 of 177 in sign-off's three corners | own parasitics check |
| global route overflow before detailed routing | 0 | 0 | flow |
| spare cells | clusters within about 150 um of every register | 64 clusters, 1,024 cells (2.6% of placed cells), pitch 206.3 x 198.2 um, farthest register 144.8 um | own floorplan check |
| tile period, sustained | 1,100 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | bench workload |
| outline, die area | 6,036,000 um2 | core 3,094.42 x 1,933.92 um, die 6,035,920 um2 | sign-off goals |
| placed cells | about 37,000 | 38,957 with the spares (synthesized 29,635) | sign-off |
| static IR drop per rail, macros at 5 mW, fed at the strap ends | 2% | 0.341% (6.14 mV) | sign-off |
| signal layers | met1 to met4 | met1 to met4, met5 power only | sign-off routing |
| scan chains | 7 pixel within 10%, 1 fabric | 1,229 to 1,230 x 7 on pix_clk, 835 on fab_clk; 64 unused spare flops off the chains | own scan shift check |
| DRC, LVS, antennas | clean | clean | sign-off |
| power at the workload | | 128.84 mW (macros 75.56 mW) | sign-off |
| coverage, mutants | | 99.4% lines, 98.4% branches; 96.7% of mutants, 100% in control | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188.

![spare clusters](doc/spare_cells.png)

Known limits of this release:

- The spare cells are 2.6% of the placed cells against the plan's estimate
  of 1.5%, because every tile that holds a register gets a cluster.
- Setup lost 0.117 ns and hold 0.023 ns against release 1.1 (both keep
  their margins); the cause was not traced beyond the worst paths.
- The flow was built and signed at four threads; results repeat exactly
  only at the same count.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk; its check of the layout once the trunk is routed wiring
  and the bands are gone finds none. The trunk report judges shapes as
  rectangles and searches clearance to 2 um; the kit's own spacing rules are
  judged by sign-off's DRC.
- RTL equivalence rests on random cycles for 94 of 28,973 compare points, no
  fault is planted for sign-off's `faults` check, and the mutant that leaves
  the configuration crossing's `ack_q` without its reset survives (the bench
  sees no difference at the ports).
- The hand-off's `cfe.pg.v` is linked and its supplies and connections
  checked, but not compared with the GDS by LVS; the abstract's antenna
  figures are not read back, and a test-mode capture cycle is not a
  constrained mode.
- The spare flops' scan stitching and the repair of antennas with the spare
  diodes are planned for the next release's change and not yet exercised.

## RTL freeze

The RTL is frozen at commit a98ff77 (`COOC_LEVELS` = 6). A later change to
`rtl/` needs a reason from a report, a review finding or a failing test, and
is recorded in `runs/`. The outline that 46% utilization and 1.6:1 give for
this RTL, from 413,971 um2 of cells at scan size, 60,858 um2 of taps and
2,276,308 um2 of macros:

| figure | value |
|---|---|
| core | 3,094.42 x 1,933.92 um, 5,984,361 um2 |
| die | 3,103.62 x 1,944.80 um, 6,035,920 um2 |

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | function, memories, clocks and resets, floorplan, clock tree, power, budgets |
| `doc/interface.rst` | ports, registers, record layout, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/verification.rst` | bench runs and what each checks |
| `doc/constraints.rst` | constraints by clock and interface, the grade set-up |
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree, its scripted trunk and the balance after routing, spare cells |
| `doc/integration.rst` | hand-off views, pins, supplies, clocks and measured insertion delay, resets, test, read-back |
| `doc/test_scripts.rst` | the project's own checks: four-state, scan shift, clock report, trunk report, trunk wiring, trunk parasitics, base fingerprint |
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
| `make signoff` | a rebuild to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, abstract, timing views per corner, netlists, parasitics, stand-alone constraints, the grade set-up and the measured insertion delay in `build/cfe/handoff`, read back by `make handoff-check` |
| `make clock-report`, `make trunk-report`, `make trunk-parasitics`, `make trunk-wire-check`, `make scan-shift`, `make xcheck`, `make check-grade`, `make check-floorplan` | the project's own checks |
| `make base-fingerprint`, `make base-fingerprint-check` | the fingerprint of the routed layout's base layers, and its comparison with the committed `release/base_fingerprint.txt` |
| `make picture`, `make trunk-picture`, `make spare-picture` | the pictures of the routed layout, the trunk at the root and the spare clusters over the placement |
| `make power-sources`, `make integration-tables` | the static drop's feed points and the integration notes' tables, from a new layout |

`build/` holds every result. It can be a link to a folder elsewhere.
