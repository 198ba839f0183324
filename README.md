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

Release 1.1 is the build of commit 856d282; the commits after it add only
the records, documents, figures and pictures of its runs. The block is signed
off: one clean `make signoff` gave SIGNOFF PASS and every project script
passed, with `signoff/pending` empty.

- Signing run (`make signoff` in a clean clone with `build/` empty, commit
  856d282, record `runs/r13_signing_1_1.rst`): SIGNOFF PASS, 30 checks
  passed (`record` 17 of 17 against `runs/signoff.csv`; frozen, rebuilt,
  levels and faults not applicable), and every project script passed; the
  target exited 0.
- Release run (`signoff run signoff/cfe.toml --release` on that build):
  SIGNOFF PASS under the release bars, 30 checks passed (`record` 17 of 17;
  the same four not applicable). `make handoff` then wrote every view from
  that build's routed database, and `make handoff-check` read them back,
  every read passing, the grade set-up run in a bare folder and the netlist
  with supplies among them (`doc/integration.rst`). The check script of the
  grade set-up needed its executable bit (commit 5453845) before the
  read-back passed.
- The clock trunk rule, open in release 1.0 with 42 of 150 nets failing, is
  closed: a stage of the flow now draws every trunk net by script before
  global routing and holds it through both routers (`doc/floorplan.rst`,
  Trunk wiring; `runs/r12_scripted_trunk.rst`). All 150 trunk nets pass the
  trunk report.

![trunk wiring at the root inverter](doc/trunk_closeup.png)

The close-up shows the trunk at the root inverter below the `pix_clk` pin:
met4 (red) from the pin, met3 (green) of the rule's width along the rows'
middle lines, and the via stacks on the inverter's pins.

Figures are from the signing run (`runs/r13_signing_1_1.rst`), commit
856d282, measured by the check in the last column.

| target | limit | measured | from |
|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.736 ns worst slack (shift mode +1.803 ns) | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.122 ns worst slack, both modes | sign-off |
| transition, data / clock | 0.75 / 0.40 ns | no miss (electrical 19 of 19) | sign-off |
| clock slew at the registers, tt | 150 ps | 146.6 ps | sign-off |
| pixel-clock insertion over every sink, macro pins included, ss aged | 3.5 ns | 3.060 ns (3.083 ns with sign-off's ss parasitics) | own clock report, routed |
| pixel-clock skew over every sink, ss aged | 0.6 ns | 0.514 ns, 2.547 to 3.060 ns (0.555 ns with sign-off's ss parasitics) | own clock report, routed |
| read-port hold at the macro clock (review A-1), ss and ff | 0 ns | +0.075 ns worst at ff, +0.320 ns at ss, 416 of 416 capture registers | own clock report, routed |
| clock trunk nets on met3/met4 at twice the width and spacing | all | 150 of 150 pass, landings at most 0.92 of 0.97 um, clearance at least 0.60 um | own trunk report |
| trunk parasitics present and within the band | all | 150 of 150 in sign-off's three corners and the clock report's extraction | own parasitics check |
| global route overflow before detailed routing | 0 | 0 | flow |
| tile period, sustained | 1,100 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | bench workload |
| outline, die area | 6,036,000 um2 | core 3,094.42 x 1,933.92 um, die 6,035,920 um2 | sign-off goals |
| placed cells | about 37,000 | 37,684 (synthesized 29,635) | sign-off |
| static IR drop per rail, macros at 5 mW, fed at the strap ends | 2% | 0.340% (6.1 mV) | sign-off |
| signal layers | met1 to met4 | met1 to met4, met5 power only | sign-off routing |
| scan chains | 7 pixel within 10%, 1 fabric | 1,229 to 1,230 x 7 on pix_clk, 835 on fab_clk | own scan shift check |
| DRC, LVS, antennas | clean | clean | sign-off |
| power at the workload | | 128.28 mW (macros 75.56 mW) | sign-off |
| coverage, mutants | | 99.4% lines, 98.4% branches; 96.7% of mutants, 100% in control | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188.

Known limits of this release, none of them a failing check:

- The clock tree is balanced on wire estimates before the trunk is drawn and
  not again after it, so the skew rose from 0.392 ns to 0.514 ns (0.555 ns
  with sign-off's ss parasitics, 0.045 ns inside the cap).
- The clock report extracts with the nominal rules at every corner; its
  figures with sign-off's ss parasitics are given beside them above.
- The read-port hold of review A-1 has +0.075 ns at ff.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk (539 entries, every one against a band); its check of the
  layout once the trunk is routed wiring and the bands are gone finds none.
- The trunk report judges shapes as rectangles and searches clearance to
  2 um; the kit's own spacing rules are judged by sign-off's DRC.
- RTL equivalence rests on random cycles for 98 of 28,973 compare points, no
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
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree and its scripted trunk |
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
| `make picture`, `make trunk-picture` | the README's pictures of the routed layout |
| `make power-sources`, `make integration-tables` | the static drop's feed points and the integration notes' tables, from a new layout |

`build/` holds every result. It can be a link to a folder elsewhere.
