=========================
Constraints and the grade
=========================

``cfe`` has two clocks, ``pix_clk`` and ``fab_clk``, which are asynchronous to
each other, and two modes. Each mode has one SDC file, ``constraints/cfe_func.sdc``
and ``constraints/cfe_shift.sdc``, arranged by clock and interface. Both source
the grade, a Tcl file that the grade set-up script makes from the installed kit
at build time, for the derates and the transition limits. The figures below come
from the specification's *Budgets* and the locked limits.

Clocks and modes
================

Setup uncertainty is 3% of the period, hold uncertainty 0.05 ns in every mode.

=======  ===========  =============  ===========  ===========  ============  ============
mode     ``scan_en``  ``test_mode``  ``pix_clk``  ``fab_clk``  setup unc.    hold unc.
=======  ===========  =============  ===========  ===========  ============  ============
func     0            0              12.5 ns      20 ns        0.375, 0.6    0.05
shift    1            1              40 ns        40 ns        1.2           0.05
=======  ===========  =============  ===========  ===========  ============  ============

Both clocks are created on their ports. Before the clock tree they are ideal.
The layout flow sources the SDC again after clock tree synthesis with
``::clock_tree_built`` set to 1, and the SDC then propagates both clocks. An SDC
read without that variable sets it to 0.

Port budgets
============

Every input, the clocks and test ports included, is driven by
``sky130_fd_sc_hd__buf_4``, and every output carries 10 fF. Port delays count from the mean clock
arrival at the registers: each budget is set with ``at_mean_arrival`` from the
sign-off helper, which gives ``-clock`` alone before the tree and adds a
reference pin after it. Every minimum is 0.

=================  =========================  ===========  ==========  =======================
interface          ports                      clock        external    left inside the block
=================  =========================  ===========  ==========  =======================
object finder      ``of_*``                   pix_clk      5.0 ns      12.5 - 5.0 - 0.375 = 7.1 ns
image store        ``is_*``                   pix_clk      5.6 ns      12.5 - 5.6 - 0.375 = 6.5 ns
event processor    ``ev_*``                   pix_clk      6.8 ns      12.5 - 6.8 - 0.375 = 5.3 ns
AHB-Lite           ``ahb_*``                  fab_clk      9.0 ns      20 - 9.0 - 0.6 = 10.4 ns
bus reset          ``fab_rst_n``              fab_clk      9.0 ns      10.4 ns to every recovery check
scan, func         ``scan_in``, ``scan_out``  chain clock  40%         7.1 ns (pix), 11.4 ns (fab)
scan, shift        ``scan_in``, ``scan_out``  chain clock  16 ns       40 - 16 - 1.2 = 22.8 ns
=================  =========================  ===========  ==========  =======================

Chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``) run on ``pix_clk`` and chain
7 on ``fab_clk``. The tester takes 40% of the shift period for its drivers,
probes and skew, which leaves the block far more than a route across the die
needs. The scan cells check their scan input in every mode, so the chain ports
are timed in the functional mode too, at 40% of the functional period. In shift
the functional ports keep their functional budgets, because a neighbour's delay
does not follow the test clock.

``fab_rst_n`` is released synchronously by the system, so it is an input on
``fab_clk`` like the bus, and the recovery and removal checks of the fabric
registers time it. ``pix_rst_n`` has a zero input delay on ``pix_clk`` only so
that every input names a clock. The bound below replaces its timing to an edge.

Exceptions
==========

Every exception stands in both mode files with a comment right above it. No clock
group and no false path on a whole clock is used. Every bound is 12.5 ns, one
pixel period, which is the specification's limit on crossings and the
asynchronous reset.

=========================================  ===============================================  ==========================================
exception                                  objects                                          reason
=========================================  ===============================================  ==========================================
``set_case_analysis`` 0 (func), 1 (shift)  ``scan_en``, ``test_mode``                       select the mode
``set_max_delay -ignore_clock_latency``,   from ``pix_rst_n``                               asynchronous input, enters at the first
``set_false_path -hold``                                                                    stage of ``cfe_reset_sync`` (in test mode
                                                                                            straight at the reset pins)
``set_max_delay -ignore_clock_latency``,   to the ``D`` pin of ``stage_q[0]`` of every      samples the other clock's handshake flag
``set_false_path -hold``                   ``cfe_sync`` instance ``u_sync_*``
``set_max_delay -ignore_clock_latency``,   ``u_cfg_cdc`` ``cfg_hold_q`` to ``cfg_snap_q``   captured two or more pixel cycles after
``set_false_path -hold``                                                                    the hold register loads
``set_max_delay -ignore_clock_latency``,   ``u_cfg_cdc`` ``stat_hold_q`` to ``stat_q``      captured two or more fabric cycles after
``set_false_path -hold``                                                                    the hold register loads
=========================================  ===============================================  ==========================================

The hold checks of the two held words can be removed because a hold register
changes again only after the request has dropped and crossed back through a
synchronizer, several cycles after the capture. The registers are found with
``-filter "full_name =~ ..."`` on ``-hierarchical`` queries, with ``?`` in place of
the hierarchy separator. The same pattern therefore matches the flattened names
of synthesis (``u_cfg_cdc.u_sync_ack.stage_q[0]$_DFF_PN0_``), the netlist that
layout and sign-off read, and a hierarchical netlist
(``u_cfg_cdc/u_sync_ack/stage_q[0]...``). The synchronizer pattern assumes
single-bit ``cfe_sync`` instances, as the RTL has them. A wider one is flattened
into ``stage_q[0]`` to ``stage_q[2W-1]``, and its first stage would then need its
own entry.

The grade
=========

``flow/grade_setup.tcl`` runs in ``tclsh`` and needs neither OpenROAD nor OpenSTA,
because it reads the kit's files as text::

    tclsh flow/grade_setup.tcl build/grade signoff/cfe.limits.toml

It reads ``$PDK_ROOT/sky130A`` and the technology LEF of
``$FLOW_HOME/platforms/sky130hd``, and stops with an error when the kit differs
from what the grade assumes. The three corners and their roles are written in
the script, because it also runs from the hand-off without the checkout. The
optional second argument names the locked limits, whose corners must then be
the same. It writes four files, each with a line that names the script:

=====================================================  ==================================================
file                                                   content
=====================================================  ==================================================
``grade.tcl``                                          derates by corner role and the transition limits,
                                                       sourced by both SDC files
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``  the SRAM view without the 0.04 ns
                                                       ``max_transition`` of ``addr0``, ``wmask0`` and
                                                       ``addr1``, the one limit in which the grade
                                                       loosens the kit
``sky130_sram_2kbyte_1rw1r_32x512_8.lef``              the SRAM abstract with ``ANTENNAGATEAREA 0.06`` on
                                                       each of its 59 input pins
``clock_trunk.tcl``                                    ``create_ndr`` of the rule ``clock_trunk``
=====================================================  ==================================================

Derates
-------

The derates are 5% of variation on cells and nets at every corner, 10% on the
SRAM, whose only view is typical, 8% of setup aging on cells at the slow corner
and 4% of hold aging on the capture clock at the fast corner.

=======  ================  ==============  ===============  ===========  =========  ===========
role     corner            cell late data  cell late clock  cell early   net        SRAM
=======  ================  ==============  ===============  ===========  =========  ===========
slow     ``ss_100C_1v60``  1.05 x 1.08     1.134            0.95         1.05/0.95  1.10 x 1.08
                           = 1.134                                                  = 1.188/0.90
typical  ``tt_025C_1v80``  1.05            1.05             0.95         1.05/0.95  1.10/0.90
fast     ``ff_n40C_1v95``  1.05            1.05 x 1.04      0.95         1.05/0.95  1.10/0.90
                                           = 1.092
=======  ================  ==============  ===============  ===========  =========  ===========

A late derate applies to the launch clock and data of a setup check and to the
capture clock of a hold check. OpenSTA has no derate for one kind of check, so
hold at the slow corner also sees 1.134 on its capture clock, and setup at the
fast corner 1.092 on its launch clock. Both only add pessimism. The SRAM factors
are set on its library cell, ``[get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]``,
so that every one of the eight instances carries them. Every figure of an SRAM
path rests on this typical view and is an estimate.

``grade.tcl`` takes the corner role from ``SIGNOFF_ROLE``, as a Tcl variable or
from the environment. Sign-off sets it in each of its sessions, which load one
mode and one corner. Without it the file stops with an error. ``SIGNOFF_ROLE``
may list several roles for a session with several corners, and the file then
applies the strictest of them. Each factor of slow is at least that of fast, and
each factor of fast at least that of typical, which the set-up script checks.

Several corners in one session
------------------------------

In OpenSTA 3.1 (``sta`` and ``openroad`` of 26Q2, and the layout tool),
``set_timing_derate`` has no corner option. Its derates belong to the SDC of a
mode, and every scene of that mode shares them. ``define_corners``, which the
layout flow uses for ``CORNERS = slow fast``, makes both scenes in one mode, so
both corners get one set of derates. A derate on library cells does not separate
the corners either: it is looked up on the linked library's cell, which is the
slow one, and so applies at every corner. The layout tool also applies a derate on the
fast library's cells at the fast corner, but the slow library's still reach both.
The layout flow therefore passes ``SIGNOFF_ROLE="slow fast"`` and times both of
its corners with the slow factors. At the fast corner that puts 1.134 in place of
1.092 on the capture clock for hold, on the part of the clock path after the
common point, since clock reconvergence pessimism removes the rest. Hold repair
in the flow is therefore a little stricter than sign-off's, never looser.

The exact form in one session is one mode for each corner: ``set_mode`` with a
new name, ``read_sdc`` with that corner's role in ``SIGNOFF_ROLE``, and
``define_scene NAME -mode NAME -liberty {...}``. With it each scene keeps its own
factors in all three tools. ``scripts/check_grade.tcl`` loads the modes and
corners this way. In ``sta`` and ``openroad`` a second ``set_mode`` to a mode
that already exists leaves the current mode as it is, and ``set_scene`` fails, so
each mode must be complete before the next one is made.

Transition limits
-----------------

``grade.tcl`` sets 0.75 ns on the design and 0.40 ns on the clock paths of every
clock. The kit's libraries allow 1.5 ns at all three corners, and the set-up
script stops if a limit of the grade would not be tighter. The SRAM's own limit
of 0.04 ns on its address and mask pins is met by no cell. The run-time copy of
its view drops it, so that the flow can repair those nets to the SDC's limit,
and sign-off holds the same pins to the SDC's limit by their
``[[timing.macro_pin]]`` entry. This is the one limit in which the grade
loosens the kit, and the kit's figure stands as a miss in the table of
targets.

Trunk rule
----------

``clock_trunk.tcl`` creates the non-default rule ``clock_trunk`` at twice the
minimum width and spacing of met3 and met4. Both layers have a width of 0.3 um
and a spacing of 0.3 um in the technology LEF (the first entry of each spacing
table), so the rule is 0.6 um wide at 0.6 um spacing. The file creates the rule
only where the block has none of that name, so that it can be sourced again on a
saved database. The clock scripts assign it to the trunk nets.

Reading the constraints
=======================

The SDC finds the grade in ``$GRADE_DIR``, or else in ``../build/grade`` beside
its own folder.

Sign-off reads the SDC from the project's root, one mode and corner at a time,
and passes ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE``::

    signoff run signoff/cfe.toml --only timing

The layout flow reads a copy of the SDC from its results folder, where paths
beside the file do not hold. The flow must export ``GRADE_DIR`` as an absolute
path and ``SIGNOFF_ROLE="slow fast"``. After clock tree synthesis it sets
``::clock_tree_built 1`` and sources ``constraints/cfe_func.sdc`` again.

Synthesis reads the SDC in a confined interpreter, which may read only in the
folders that it is given, so the synthesis script (see ``tools/README.rst``)
passes it ``/opt/signoff`` and the grade folder. It times setup at one corner,
with ``SIGNOFF_ROLE=slow`` and late data derates alone. Without the grade
folder it would go on without the derates.

The grade check
===============

``scripts/check_grade.tcl`` confirms that every mode and every corner, as loaded
from the committed SDC files, carries the grade's derates and transition limits
(DR-11 of *Design review*). It runs in ``sta`` from the project's root on a
synthesized netlist, takes the corners and roles from the locked limits and the
expected factors from the specification, and loads each mode and corner in a
mode of its own. It reads the derates back with ``write_sdc``. That leaves out
derates set on instances, so the SRAM's factors are measured on each of its
instances, as the delay of its clock-to-output arc on a path over the same arc's
delay from the table. The script prints one line for each mode and corner: the late data, late clock and early cell derates, the
net derates, the SRAM derates with the number of SRAM instances, and the data and
clock transition limits. A factor weaker than the grade's, a missing limit or an
SDC that does not load is a miss, and any miss makes the script exit with 1. A
run takes about half a minute::

    CHECK_NETLIST=build/cfe/synth/cfe.v sta -no_init -exit scripts/check_grade.tcl

``CHECK_MODES`` replaces the list of modes and SDC files, and ``GRADE_DIR`` the
grade folder. ``tests/cases/grade/cfe_func_no_derate.sdc`` is the functional SDC
with its derates removed again. The check fails on it, with a miss at each
corner::

    CHECK_NETLIST=build/cfe/synth/cfe.v CHECK_MODES="func tests/cases/grade/cfe_func_no_derate.sdc" \
        sta -no_init -exit scripts/check_grade.tcl
