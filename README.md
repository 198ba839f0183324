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

Release 1.3 adds clipped-pixel flags to the record header (bit 60 + c of
beat 0 is set when any pixel of channel c in the tile is 4,095) and the
block revision in `ID` bits 3:0 (1 from release 1.3). It is made as a
metal-only change on the rebuilt release 1.2 layout: 191 spare cells of 37
clusters are connected and 339 nets routed, with no cell added, removed,
moved or resized and every base layer as released. The RTL change is
`eco/rtl.patch` on the frozen RTL, with the model and bench patches beside
it; `rtl/` and the release 1.2 flow are unchanged, so make rebuilds that
base. **Release 1.3 is not signed off**: sign-off's data transition check
stays open on nets of the change, because the spare cells near it run out
of buffers (`signoff/pending`, `runs/r15_release_1_3.rst`). **Release 1.2
remains signed off.**

- Signing run r15 (`runs/r15_release_1_3.rst`): one clean `make signoff`
  at the default thread count, in a fresh clone of commit 40fa6aa with
  `build/` empty, 1 h 46 min. It first stopped on a make error in the
  change's source rule, which 40fa6aa mends, and was restarted in the same
  clone, whose base stages were up to date by their content; the clone moved
  to 4de57d2, which changes only the four-state check's bad case, before
  that check ran. The build is that of commit c3efcaa's flow and change
  script. It rebuilt release 1.2's base at the fingerprint's four threads
  and matched `release/base_fingerprint.txt` before the change.
  - Release 1.2 base, `signoff/cfe.toml`: **SIGNOFF PASS**, 30 passed,
    record 17 of 17.
  - Release 1.3 change, `signoff/cfe_eco.toml`: **SIGNOFF OPEN**, 30
    passed, electrical open on its pending row; `[frozen]` 7 of 7 with no
    exception, goals 8 of 8 (no cell added, removed, moved or resized, 336
    nets rerouted of the 339 listed), record 17 of 17, bench and mutants on
    the patched RTL, equivalence with the patched synthesis, DRC and LVS
    clean.
  - Every project script passed on both layouts: floorplan check (on the
    change, 191 spare cells in use and 833 unused), clock report at ss, tt
    and ff, trunk report 177 of 177, trunk parasitics, scan shift through
    all eight chains, four-state check and grade check.
- Sign-off's `--release` runs were not made on either configuration in this
  session; the change's would fail on its open item.
- `make eco-handoff` in the same clone wrote every view of release 1.3 from
  the changed database and read it back: `handoff check: pass`.
- CI (`.ci/run` with an empty HOME, four threads, in a clean clone of
  commit 57e8cef) passed in 16 min 45 s while the signing run used the
  other cores; it now also applies `eco/` and runs the change's lock,
  design, bench and mutant groups.
- Release 1.2's own signing run, release run and hand-off are those of
  commit 3f61805 (`runs/r14_release_1_2.rst`); its base fingerprint is now
  stored with the thread count of its build.

The table gives the changed layout's figures (signing run r15) beside
release 1.2's (run r14, build of commit 3f61805), each measured by the check
in the last column.

| target | limit | release 1.3 | release 1.2 | from |
|---|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C, aging derate | 12.5 ns | +0.221 ns worst slack, shift mode +1.414 ns | +0.619 ns, +1.429 ns | sign-off |
| hold at ff with the aged capture clock | 0 ns | +0.095 ns worst slack, both modes | +0.099 ns | sign-off |
| transition, data, ss | 0.75 ns | **84 pins over, worst 1.434 ns (open)** | no miss | sign-off |
| transition, data, tt and ff | 0.75 ns | **11 pins over at tt, worst 0.821 ns (open)**; none at ff | no miss | sign-off |
| port buffers on switching outputs | every port | pass, `ev_data[63:60]` driven by a `buf` or an inverter pair | pass | sign-off |
| transition, clock nets, ss | 0.40 ns | 0.396 ns, 0 pins over | 0.395 ns | own clock report, sign-off's ss parasitics |
| clock slew at the registers, tt | 150 ps | 144.1 ps | 143.9 ps | sign-off |
| pixel-clock insertion over every sink, macro pins included, ss aged | 3.5 ns | 3.268 ns | 3.261 ns | own clock report, sign-off's ss parasitics |
| pixel-clock skew over every sink, ss aged | 0.6 ns | 0.420 ns, 2.848 to 3.268 ns | 0.418 ns | own clock report, sign-off's ss parasitics |
| read-port hold at the macro clock (review A-1), ss and ff | 0 ns | +0.081 ns worst at ff, +0.366 ns at ss, 416 of 416 capture registers | +0.081 ns at ff, +0.366 ns at ss | own clock report, sign-off's parasitics |
| clock trunk nets on met3/met4 at twice the width and spacing | all | 177 of 177 pass, nearest new wire 0.9 um from a trunk shape | 177 of 177 | own trunk report |
| trunk parasitics present and within the band | all | 177 of 177 in sign-off's three corners | 177 of 177 | own parasitics check |
| metal-only change | no cell added, removed, moved or resized; base layers, ports, pins, outline, met5 and via4 as released | 0 added, removed, moved or resized; `[frozen]` 7 of 7 with no exception | | sign-off frozen and goals |
| nets rerouted | at most the 339 that the change lists | 336 of the 339 listed (three listed nets have one pin and no wire) | | sign-off goals |
| base fingerprint before the edit | equal to release 1.2's | equal, 477,317 instances | | own fingerprint check |
| spare cells | | 191 used of 1,024 in 37 clusters, 12 of 64 flops | 1,024 unused | change report, own floorplan check |
| tile period, sustained | 1,100 cycles | 1,055 cycles | 1,055 cycles | bench workload |
| is_start to first image-store beat | 7 cycles | 5 cycles | 5 cycles | bench workload |
| static IR drop per rail, macros at 5 mW | 2% | 0.342% (6.15 mV) | 0.341% | sign-off |
| scan chains | 7 pixel within 10%, 1 fabric | 1,230 to 1,233 x 7 on pix_clk, 835 on fab_clk | 1,229 to 1,230, 835 | own scan shift check |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| power at the workload | | 129.02 mW, macros 75.56 mW | 128.84 mW | sign-off |
| coverage, mutants (patched RTL) | | 99.4% lines, 98.5% branches; 96.7% of mutants, 100% in control | 99.4%, 98.4%; 96.7%, 100% | sign-off |

Every SRAM path figure is an estimate, because the macro has only a typical
25 C view, timed here with the grade's derate of 1.188.

![spare clusters](doc/spare_cells.png)

Known limits:

- Release 1.3: 84 pins stay over the 0.75 ns data transition at ss (worst 1.434 ns) and 11 at tt (worst 0.821 ns), on 16 nets of the change and 6 released pixel-side nets that it taps. The buffer kinds of the spare clusters between the accumulators, the record buffer and the east pins are used up, and no cluster stands between x = 2,374 and 2,993 um north of the band's middle, where three port bits run to their pins; six mappings took the count from 111 to 84 pins (`runs/r15_release_1_3.rst`). Going further needs a buffer in the base
  layers, which a metal-only change can't add. Sign-off's release run of
  the change would fail on that open item and was not run.
- Release 1.3: the bench cannot tell the record buffer's flag copy from the
  accumulators' flags at the ports (a variant without the copy passes every
  run); a second mutant draw (`--seed 2`) catches 25 of 30, with every
  survivor in release 1.2 logic; coverage and gate-level simulation ran only
  inside the change's sign-off; the workload vectors are release 1.2's, with
  the ten tiles' flags typed into the bench.
- Release 1.3 taps six released pixel-side nets whose transitions rise over
  the limit (worst 0.94 ns at ss); those nets are listed in the pending row.
- The spare cells are 2.6% of the placed cells against the plan's estimate
  of 1.5%, because every tile that holds a register gets a cluster.
- The base is built and signed at four threads, the count recorded with its
  fingerprint; make builds the base stages at that count whatever
  `THREADS` says.
- The router's own report of detailed routing counts the obstruction bands
  beside the trunk; its check of the layout once the bands are gone finds
  none. The trunk report judges shapes as rectangles and searches clearance
  to 2 um; the kit's own spacing rules are judged by sign-off's DRC.
- The change's routing removes metal fill within 3 um of new wiring (5,000
  to 6,000 shapes) and does not fill again; sign-off's DRC, density included,
  passes on the result.
- RTL equivalence of release 1.2 rests on random cycles for 94 of 28,973
  compare points, no fault is planted for sign-off's `faults` check, and the
  mutant that leaves the configuration crossing's `ack_q` without its reset
  survives.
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
| `doc/floorplan.rst` | outline, macros, pins, power grid, clock tree, its scripted trunk and the balance after routing, spare cells, how a change is mapped and routed |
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
| `make signoff` | a rebuild of release 1.2 to GDS, its sign-off and the project's own checks, then the release 1.3 change, its sign-off and the same checks on the changed layout |
| `make eco`, `make eco-checks`, `make eco-handoff` | the release 1.3 change (patched sources, patched synthesis, the change on the rebuilt base), the project's checks on it, and its hand-off views in `build/eco/handoff` |
| `make handoff` | GDS, abstract, timing views per corner, netlists, parasitics, stand-alone constraints, the grade set-up and the measured insertion delay in `build/cfe/handoff`, read back by `make handoff-check` |
| `make clock-report`, `make trunk-report`, `make trunk-parasitics`, `make trunk-wire-check`, `make scan-shift`, `make xcheck`, `make check-grade`, `make check-floorplan` | the project's own checks |
| `make base-fingerprint`, `make base-fingerprint-check` | the fingerprint of the routed layout's base layers, and its comparison with the committed `release/base_fingerprint.txt` |
| `make picture`, `make trunk-picture`, `make spare-picture` | the pictures of the routed layout, the trunk at the root and the spare clusters over the placement |
| `make power-sources`, `make integration-tables` | the static drop's feed points and the integration notes' tables, from a new layout |

`build/` holds every result. It can be a link to a folder elsewhere.
