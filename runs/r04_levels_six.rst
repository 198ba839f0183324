Layout at six levels
====================

After ``COOC_LEVELS`` was set to 6 (``r01_trial_levels.rst``), the RTL of
commit a98ff77 was built from synthesis to GDS with the settings of
``r02_first_route.rst``, except that the tree's sink slew target became
0.28 ns: at 0.25 ns this placement gave 4.42 ns of insertion.

================================  ==========================
figure                            value
================================  ==========================
synthesized cells                 29,643 (9,443 flip-flops)
placed cells, before the tree     35,528
cells after tree, hold, routing   37,909
core                              3,094.42 x 1,933.92 um
placed setup, pix_clk (est.)      +0.354 ns, TNS 0
bin loop slack (est.)             +6.248 ns
half-cycle read slack (est.)      dout0 4.43 to 4.50 ns, dout1 2.50 to 3.30 ns
worst dout net                    21.11 fF (limit 27.56 fF)
insertion, skew (own report)      2.963 ns, 0.395 ns
global route overflow             145 tracks on 128 edges, none short
router violations                 0
routed setup, hold (sign-off)     +0.477 ns, +0.101 ns
================================  ==========================

The half-cycle read slack stays above 1 ns at every macro, so the fallback
of capturing ``dout1`` in the strip is not needed.

Two of the project's own checks fail on this layout:

- Macro clock offsets (DR-08): 12 of 16 macro clock pins arrive outside 0 to
  0.15 ns after their capture registers. Moving a macro's clock pin onto the
  leaf net of its latest capture register brought it to 8 of 16 in a
  scratch build. A delay cell on the pin overshoots (0.2 to 0.35 ns at ss),
  and the capture registers themselves spread over 0.04 to 0.11 ns, which
  leaves a narrow window.
- Trunk rule: the trunk report lists 194 clock nets that drive a buffer or
  gate. Their met3 and met4 wiring is at 0.60 um, twice the minimum, but
  every net also has pin-access wiring on met1 and met2, 0.3 um to about
  10 um long, and some leaf-side nets near clock gates run further on met2.
