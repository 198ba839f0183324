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

Not signed off. The last whole sign-off run (commit 3588860, layout of the
RTL of commit a98ff77 at `COOC_LEVELS` = 6) passed 27 checks and failed
structure, crossings and record. Structure and crossings pass since commit
3ecdc14, which lists the record's zero bits, `ahb_htrans[0]` and the
handshake crossings, and record was then taken with `--record`
(`runs/signoff.csv`, `runs/r06_signoff.rst`). Two of the project's own
checks still fail and stand in `signoff/pending`: the macro clock offsets of
the design review's DR-08 and the strict form of the clock trunk rule. The
plan's scripted clock trunk was tried and not kept (`runs/r03_clock_trunk.rst`).

| target | limit | measured | from |
|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.477 ns worst slack, both modes | sign-off, commit 3588860 |
| hold at ff with the aged capture clock | 0 ns | +0.101 ns worst slack | sign-off, commit 3588860 |
| fabric clock 20 ns, scan shift 40 ns | met | included in the slack above (shift setup +1.048 ns) | sign-off, commit 3588860 |
| transition, data / clock | 0.75 / 0.40 ns | no miss (electrical 19 of 19) | sign-off, commit 3588860 |
| pixel-clock insertion over all sinks, macro pins included | 3.5 ns | 2.963 ns (placement wires) | own clock report, commit 3588860 |
| pixel-clock skew over all sinks | 0.6 ns | 0.395 ns | own clock report, commit 3588860 |
| macro clock after its capture registers (DR-08) | 0 to 0.15 ns | 12 of 16 pins outside, worst -0.304 ns | own clock report, open |
| clock trunk nets on met3/met4 at twice the width | all | 194 of 194 with met1/met2 wiring | own trunk report, open |
| tile period, sustained | 1,100 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | bench workload |
| outline 1.6:1 at 46% | 1.6, 0.46 | core 3,094.42 x 1,933.92 um (1.6001), 0.46 at the floorplan, 47.2% placed | flow and sign-off |
| placed cells | about 37,000 | 37,909 (synthesized 29,635) | sign-off, commit 3588860 |
| static IR drop per rail, macros at 5 mW | 2% | 0.047% (fed over every met5 supply pin) | sign-off, commit 3588860 |
| signal layers | met1 to met4 | met1 to met4, met5 power only | sign-off routing |
| scan chains | 7 pixel within 10%, 1 fabric | 1,229 to 1,230 x 7, 835 | own scan shift check |
| DRC, LVS, antennas | clean | clean | sign-off, commit 3588860 |
| power at the workload | | 127.45 mW (macros 75.58 mW) | sign-off, commit 3588860 |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188.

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
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree |
| `doc/integration.rst` | hand-off views, measured insertion delay, supplies |
| `doc/test_scripts.rst` | the four-state and scan shift checks |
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
| `make handoff` | GDS, abstract, timing views per corner, netlist, parasitics, constraints and the grade set-up in `build/cfe/handoff` |
| `make clock-report`, `make trunk-report`, `make scan-shift`, `make xcheck`, `make check-grade`, `make check-floorplan` | the project's own checks |

`build/` holds every result. It can be a link to a folder elsewhere.
