====================================
Four-state and scan shift checks
====================================

Two checks of the project's own stand beside sign-off. The four-state check
shows that no control output of ``cfe`` is unknown after reset, in the RTL and
in its netlists. The scan shift check shifts a pattern through each of the
eight chains of the stitched netlist and measures every chain's length against
the chain list that the layout flow writes. Each script runs its check and then
a deliberately broken input, and exits non-zero when the check misses or when
the broken input is not caught. Both use the four-state simulator, whose
command and options ``SIM_RUN`` gives, as ``tools/tools.mk`` sets it, and the
kit's functional cell models (``FUNCTIONAL`` defined, ``UNIT_DELAY`` empty,
with ``primitives.v``), the SRAM's model from ``sky130_sram_macros`` and no
specify blocks. Every file they write goes to ``build/checks/``.

Four-state check
================

The bench ``tests/xcheck/cfe_xcheck_tb.sv`` instantiates ``cfe`` and reaches it
only through its ports. Every register of the design and of the models starts
unknown.

================  ==========================================================
item              setting
================  ==========================================================
``pix_clk``       12.5 ns
``fab_clk``       20 ns, rising edges 3.7 ns after time 0 and every 20 ns
resets            both low from 1 ns; ``fab_rst_n`` released 1 ns after its
                  eighth rising edge, ``pix_rst_n`` at 163.7 ns, between edges
idle inputs       ``scan_en``, ``test_mode``, ``scan_in``, ``of_valid``,
                  ``of_first``, ``of_last``, ``of_tag``, ``of_data`` at 0;
                  ``ev_ready`` at 1; AHB-Lite idle (``ahb_hsel`` 0,
                  ``ahb_htrans`` IDLE, ``ahb_hready`` 1)
traffic           a write of 1 to ``COMMIT``; ``STATUS`` read until the pixel
                  side holds sequence 1; one tile of 512 beats with tag
                  0xC0DE and random pixels; the 1,024 image-store beats and
                  the 13 record beats it gives
================  ==========================================================

The outputs are sampled at both edges of their clock, from the fourth rising
edge of ``pix_clk`` and the second of ``fab_clk`` after the resets assert,
until the end of the run.

=========================================================  ===================================
output                                                     must be known
=========================================================  ===================================
``of_ready``, ``is_start``, ``is_valid``, ``ev_valid``,    always
``ev_first``, ``ev_last``, ``is_data``
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``           always
``scan_out``                                               always, in the RTL and the
                                                           synthesized netlist
``is_tag``                                                 while ``is_start`` is high
``ev_data``                                                while ``ev_valid`` is high
=========================================================  ===================================

While ``pix_rst_n`` is low, ``of_ready``, ``is_start``, ``is_valid`` and
``ev_valid`` must also be 0. A run passes when no sample misses and the
traffic is complete: the snapshot seen in ``STATUS``, one ``is_start``, 1,024
image-store beats and one record of 13 beats with one ``ev_first`` and one
``ev_last``.

Once the chains are stitched, ``scan_out`` is the output of the last flop of
each chain. In the functional mode that flop is an ordinary register, which
may have no reset, so the script does not check ``scan_out`` on a netlist that
holds scan flops and says so in its summary.

The script runs the RTL (the files of ``design.json``), the synthesized
netlist ``build/cfe/synth/cfe.v``, and every netlist named in
``XCHECK_NETLISTS``, such as the stitched netlist of the scan shift check or
the routed one. A netlist named but not built fails. Then it applies each
patch in ``tests/cases/xcheck/`` to a copy of ``rtl/`` and runs that copy,
which must fail with a miss. ``record_reset.patch`` takes the reset values of
``ev_first`` and ``ev_last`` away, so both are unknown until the first record
beat.

.. code-block:: sh

   SIM_RUN="..." scripts/xcheck.sh                 # RTL, synthesized netlist, bad cases
   SIM_RUN="..." scripts/xcheck.sh rtl bad         # a selection
   SIM_RUN="..." XCHECK_NETLISTS=build/checks/scan/cfe_stitched.v scripts/xcheck.sh

Logs and file lists are in ``build/checks/xcheck/``. The first miss of each
output is printed with its time and value, and each output's count of misses
at the end.

Scan shift check
================

The check reads the layout as DEF (``build/cfe/cfe_placed.def`` by default,
or the routed DEF when it exists) and writes its netlist with OpenROAD's
``read_def`` and ``write_verilog`` (``tests/scan/write_netlist.tcl``). A
Verilog netlist can be given instead. The chain list is
``build/cfe/scan_chains.txt``, in which the layout flow writes a line
``chain INDEX CLOCK COUNT`` for each chain, followed by its flops from
``scan_in`` to ``scan_out``.

``tests/scan/chain_list.py`` first holds the list against the netlist:

- eight chains, 0 to 6 on ``pix_clk`` and 7 on ``fab_clk``;
- each chain's count equal to the flops listed under it;
- the longest pixel-clock chain at most 10% longer than the shortest;
- every listed flop a scan flop of the netlist, every scan flop in exactly
  one chain, and no flop of the netlist without a scan input.

The bench ``tests/scan/cfe_scan_tb.sv`` then holds ``test_mode`` and
``scan_en`` at 1, both resets high (in ``test_mode`` ``pix_rst_n`` reaches the
flops directly) and every other input at its idle value. Each cycle is 40 ns.
Every chain gets its own pseudo-random sequence (a 32-bit xorshift from its
own seed) on ``scan_in``, and its ``scan_out`` is recorded before each rising
edge of its own clock:

=====  ======================  ==============================================
step   clocks                  cycles
=====  ======================  ==============================================
1      both                    longest chain in the list + 256
2      ``pix_clk`` alone       64
3      ``fab_clk`` alone       64
4      both                    64
=====  ======================  ==============================================

A chain's length is the shortest lag at which every later output bit equals
the input bit that many of its clock's edges before, over at least 128 bits.
An inverted chain also matches and is reported as inverted. The bits before
that lag are the chain's unknown start state. Because a chain records only at
its own clock's edges, a flop on the other clock breaks its sequence in step 2
or 3. The check passes when every chain's length equals its count in the
list.

The broken input is described in ``tests/cases/scan/cut_chain.txt`` as
``cut CHAIN POSITION`` (chain 3 ahead of its 200th flop). The script ties the
``SCD`` input of that flop of the list low in a copy of the netlist, runs the
bench on the copy, and requires that the cut chain misses and every other
chain passes.

.. code-block:: sh

   SIM_RUN="..." scripts/scan_shift.sh                              # placed DEF, flow's list
   SIM_RUN="..." scripts/scan_shift.sh LAYOUT.def build/cfe/scan_chains.txt

============  ===================================================  ==========================
variable      meaning                                              default
============  ===================================================  ==========================
SIM_RUN       four-state simulator command and options             none, required
SCAN_LAYOUT   DEF or Verilog netlist of the stitched design        ``build/cfe/cfe_placed.def``
SCAN_CHAINS   the flow's chain list                                ``build/cfe/scan_chains.txt``
SCAN_DIR      output folder                                        ``build/checks/scan``
OPENROAD      OpenROAD binary that writes the netlist              ``openroad``
SRAM_LEF      SRAM LEF for ``read_def``                            the kit's LEF
============  ===================================================  ==========================

The netlist, the list check (``list.txt``), the logs and the broken copy are
in ``build/checks/scan/``.

What the checks do not cover
============================

The four-state check runs one reset of each clock domain, one commit and one
tile with ``ev_ready`` held high. Resets in mid-traffic, stalls, malformed
tiles, back-to-back tiles and every test-mode path are left to the testbench
described in *cfe verification*, which runs in two states as sign-off does.
Only the ports are checked. An unknown register that reaches no output in this
traffic goes unseen, and the RTL's ``if`` and ``case`` can turn an unknown
condition into a known branch, which is why the netlists are run too. Cell
models carry no delay, so glitches between clock edges and timing are not
seen.

The scan shift check covers shifting alone. No capture cycle is run with
``scan_en`` low, so the functional paths into the flops, the clock gates'
functional enable and the reset bypass under a changing ``pix_rst_n`` are not
exercised, and no test pattern or fault coverage is computed. The SRAMs are in
no chain. Shift timing and hold are judged by sign-off in the shift mode, not
here. This check compares lengths and membership only. Whether each chain is
whole from port to port in the layout database, and whether it ends on a
synchronizer's first stage, is held by the floorplan check.
