First whole sign-off run
========================

The whole sign-off ran on a clean clone at commit 3588860, after ``make
signoff`` had rebuilt the layout from synthesis to GDS (RTL of commit a98ff77,
``COOC_LEVELS`` = 6). It took 48 minutes, most of it in the DRC deck.

Result: 27 checks passed, structure, crossings and record failed, and
frozen, rebuilt, levels and faults had nothing to judge::

    PASS  slack        48 of 48 items passed, 487 s
    PASS  electrical   19 of 19 items passed, 483 s
    PASS  clocks       16 of 16 items passed, 640 s
    PASS  lvs          10 of 10 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2873 s
    FAIL  structure    4 of 6 items passed, 47 s
    FAIL  crossings    3 of 4 items passed, 222 s
    figures: ... power_mw=127.45 period_ns=12.5 setup_slack_ns=0.47672 hold_slack_ns=0.1014
    SIGNOFF FAIL cfe (not signed off): 27 passed; failed: structure, crossings, record

The failures and their fixes:

- structure: ``ev_data[63:60]`` are constant zero and ``ahb_htrans[0]`` is
  unread. Both follow from the specification (no record field uses those
  bits, and the slave needs only ``htrans[1]``), so they are listed under
  ``[[allow]]`` with that reason.
- crossings: the five handshake flags and the two held words of
  ``cfe_cfg_cdc`` had no entry. They are listed as synchronizers and as
  qualified words.
- record: no ``runs/signoff.csv`` existed yet.

After these entries, sign-off ran again on the same layout at commit
582b48b with every group but the decks and with ``--record``, which wrote
``runs/signoff.csv``. The decks were not run again, since the GDS is
unchanged::

    PASS  structure    7 of 7 items passed, 60 s
    PASS  crossings    7 of 7 items passed, 212 s
    PASS  slack        48 of 48 items passed, 440 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL cfe (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

The project's own checks in ``make signoff`` on the same layout::

    pass  pix_clk insertion 2.963 ns over 8624 register and 16 macro clock pins, at most 3.5
    pass  pix_clk skew 0.395 ns (2.568 to 2.963), at most 0.6
    FAIL  u_sram_b0c1.u_macro/clk1 after its 52 capture registers by -0.304 to -0.063 ns, within 0 to 0.15
    clock report: 12 failed
    clock trunk report: 194 trunk nets, 194 off met3 and met4 or below twice the minimum width
    SCAN PASS
    floorplan check: 0 failed

The four-state check and the grade check passed. The macro clock offsets
and the trunk rule are open and listed in ``signoff/pending``.

================================  ================
figure                            value
================================  ================
setup slack, func, ss             +0.477 ns
setup slack, shift, ss            +1.048 ns
hold slack, ff                    +0.101 ns
clock latency (registers, ss)     2.580 ns
clock skew (registers)            0.455 ns
clock slew at tt                  143 ps
placed cells                      37,909
cell area                         489,835 um2
utilization                       47.2%
wire length                       2,601,808 um
power                             127.45 mW
IR drop                           0.047%
router violations, DRC            0, 0
================================  ================
