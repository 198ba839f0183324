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

Release 1.2 is the build of commit bbf92ce, made at four threads; the
commits after it add only records, documents, pictures, the base
fingerprint, the re-recorded figures and the hand-off's own extraction. It
adds 64 clusters of spare cells (1,024 cells) and a clock tree balanced once
more after routing, with the clock report judging it on sign-off's own
parasitics. The release run on its build gave SIGNOFF PASS, but the
signing `make signoff` did not pass as a whole (below), so the block is not
signed off by the project's own rule; every sign-off check of the layout
passes.

- Signing run (`make signoff THREADS=4` in a clean clone with `build/`
  empty, commit bbf92ce, 50 min 26 s, record `runs/r14_release_1_2.rst`):
  SIGNOFF FAIL, 29 checks passed and one failed, `record`, because the
  setup figure moved from release 1.1's recorded +0.763 ns to +0.488 ns,
  more than its 0.25 ns tolerance (frozen, rebuilt, levels and faults not
  applicable). DRC, LVS, antennas, timing, clocks and IR all passed. Every
  project script passed but one line of the clock report, the clock
  transition at ss (below). The target exited 2.
- The figures of that build were written to `runs/signoff.csv` with
  `signoff run signoff/cfe.toml --only ... --record` and committed. A second
  clean `make signoff THREADS=4` (commit f64482a, the same flow) was started
  against them; when this README was written it had passed every group up
  to LVS and was still in DRC, so it gave no verdict and is not counted.
- Release run (`signoff run signoff/cfe.toml --release` on the signing
  build, with the new figures, 49 min 56 s): SIGNOFF PASS under the release
  bars, 30 checks passed (`record` 17 of 17; frozen, rebuilt, levels and
  faults not applicable).
- `make handoff` and `make handoff-check` on the signing build, with the
  hand-off scripts of commit 9f147d6, which take the views' parasitics from
  the same extraction as sign-off: every read passed (the grade set-up in a
  bare folder, GDS labels, three views, 6 x 726 constraint figures,
  `cfe.pg.v` linked with every supply pin checked), and the ss view gives
  sign-off's +0.488 ns of setup (`doc/integration.rst`).
- CI (`.ci/run` with an empty HOME, four threads) passed in a clean clone of
  commit 2ea35f9 in 15 min 23 s, beside the release run; the placement check
  in it counts the 64 spare clusters.
- Open: the clock transition limit of the constraints, 0.40 ns on clock
  nets, is exceeded at ss by 38 pins of four trunk nets, worst 0.496 ns
  (`clknet_6_8__f_pix_clk`, whose driver is already a `clkbuf_16`). Sign-off
  holds every pin to the 0.75 ns data limit and passes; the project's clock
  report checks 0.40 ns and fails. Release 1.1 had the same miss, 0.424 ns
  on six pins, unseen until this release added the check.

![trunk wiring at the root inverter](doc/trunk_closeup.png)

The close-up shows the trunk at the root inverter below the `pix_clk` pin:
met4 (red) from the pin, met3 (green) of the rule's width along the rows'
middle lines, and the via stacks on the inverter's pins.

Figures are from the signing run (`runs/r14_release_1_2.rst`), commit
bbf92ce, measured by the check in the last column; release 1.1's are in
brackets.

| target | limit | measured | from |
|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.488 ns worst slack, shift mode +1.208 ns (+0.736, +1.803) | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.103 ns worst slack, both modes (+0.122) | sign-off |
| transition, data | 0.75 ns | no miss (electrical 19 of 19) | sign-off |
| transition, clock nets, ss | 0.40 ns | **0.496 ns, 38 pins over** (0.424 ns, 6 pins) | own clock report, sign-off's ss parasitics |
| clock slew at the registers, tt | 150 ps | 148.9 ps (146.6) | sign-off |
| pixel-clock insertion over every sink, macro pins included, ss aged | 3.5 ns | 3.310 ns (3.083) | own clock report, sign-off's ss parasitics |
| pixel-clock skew over every sink, ss aged | 0.6 ns, aim about 0.4 | 0.474 ns, 2.836 to 3.310 ns (0.555) | own clock report, sign-off's ss parasitics |
| read-port hold at the macro clock (review A-1), ss and ff | 0 ns | +0.080 ns worst at ff, +0.364 ns at ss, 416 of 416 capture registers (+0.075, +0.320) | own clock report, sign-off's parasitics |
| clock trunk nets on met3/met4 at twice the width and spacing | all | 177 of 177 pass, landings at most 0.92 of 0.97 um, clearance at least 0.60 um | own trunk report |
| trunk parasitics present and within the band | all | 177 of 177 in sign-off's three corners | own parasitics check |
| global route overflow before detailed routing | 0 | 0 | flow |
| spare cells | clusters within about 150 um of every register | 64 clusters, 1,024 cells (2.6% of placed cells), farthest register 144.8 um | own floorplan check |
| tile period, sustained | 1,100 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | bench workload |
| outline, die area | 6,036,000 um2 | core 3,094.42 x 1,933.92 um, die 6,035,920 um2 | sign-off goals |
| placed cells | about 37,000 | 38,914 with the spares (synthesized 29,635) | sign-off |
| static IR drop per rail, macros at 5 mW, fed at the strap ends | 2% | 0.342% (6.2 mV) | sign-off |
| signal layers | met1 to met4 | met1 to met4, met5 power only | sign-off routing |
| scan chains | 7 pixel within 10%, 1 fabric | 1,229 to 1,230 x 7 on pix_clk, 835 on fab_clk; 64 unused spare flops off the chains | own scan shift check |
| DRC, LVS, antennas | clean | clean | sign-off |
| power at the workload | | 129.22 mW (macros 75.55 mW) | sign-off |
| coverage, mutants | | 99.4% lines, 98.4% branches; 96.7% of mutants, 100% in control | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188.

![spare clusters](doc/spare_cells.png)

Known limits of this release:

- The signing `make signoff` failed `record` on release 1.1's figures and
  its clock report failed the clock transition line, so the release rests on
  the release run after the re-record; a clean `make signoff` against the
  new figures has not finished.
- The clock transition at ss misses 0.40 ns on four trunk nets whose drivers
  are the largest of their family (above). Cutting the worst net before the
  trunk is drawn would also take the late end of the skew; a repeater and a
  copy of the driver were tried and raised the skew to 0.63 ns and 0.52 ns.
- The skew of 0.474 ns misses the aim of about 0.4 ns (0.45 ns at most),
  leaving 0.126 ns under the cap. The late end is the leaves behind that
  net, the early end three leaves south of the band that the balance may no
  longer load without passing the clock pins' slew bound.
- The spare cells are 2.6% of the placed cells against the plan's estimate
  of 1.5%, because every tile that holds a register gets a cluster.
- The flow was built and signed at four threads; results repeat exactly
  only at the same count.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk; its check of the layout once the trunk is routed wiring
  and the bands are gone finds none. The trunk report judges shapes as
  rectangles and searches clearance to 2 um; the kit's own spacing rules are
  judged by sign-off's DRC.
- RTL equivalence rests on random cycles for 95 of 28,973 compare points, no
  fault is planted for sign-off's `faults` check, and the mutant that leaves
  the configuration crossing's `ack_q` without its reset survives (the bench
  sees no difference at the ports).
- The hand-off's `cfe.pg.v` is linked and its supplies and connections
  checked, but not compared with the GDS by LVS; the abstract's antenna
  figures are not read back, and a test-mode capture cycle is not a
  constrained mode.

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
