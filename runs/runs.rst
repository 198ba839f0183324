Runs
====

One row per run that reached a stage worth recording. WNS and TNS are the
pixel clock's setup figures at ss with the grade's derates, hold is the worst
hold slack over both modes and all corners, overflow is global-route
overflow, DRC is the router's count, area is the standard-cell area without
taps and fill. n/r marks a figure that the run did not record, n/a one that
the stage has not reached. Figures rest on estimated wires before routing and
on extracted parasitics after it. Rows r08 to r10 are scratch builds of the
working tree on the way to the named commit, whose layout is the last build
of r10, and the rows of r12 are scratch builds on the way to 5b39a36. Row
r13a is the first signing run of release 1.1, whose trunk parasitics check
failed. Row r14a is a signing run of release 1.2 stopped when sign-off's
clock slew check failed. Rows r14b and r14c are the two signing runs of the
first build of release 1.2 (the flow of bbf92ce; c2c549b adds only records),
which failed on the clock transition; row r14 is the signing run of the
second build (the flow of 3c77836), which is release 1.2. The trials before
r14 ran in scratch copies and are listed in its record. Rows r15a to r15f
are mappings of the release 1.3 change on the rebuilt release 1.2 layout,
timed by sign-off's slack and electrical checks (r15e by a whole sign-off of
the change, r15f with its clock checks too), and row r15 is the signing run
of release 1.3, which signs the rebuilt base and then the change; its
figures are the change's. Their routing and DRC columns are the change's own router
and its check of the touched nets. Rows r16a and r16b are trial builds of
release 1.4 in scratch copies (r16a on release 1.3's RTL patch with ``ID`` 2,
r16b on the merged sources, with every sign-off check but DRC and LVS), and
row r16 is the signing run of release 1.4. Rows r17a to r17d are mappings
of the release 1.5 change on the rebuilt release 1.4 layout, timed by
sign-off's slack, electrical, clock, frozen and equivalence checks (r17a with
its goals too); mapping r17b is that of 99d0f9f with the transfer register
tapped in place of the read enable. Row r17e is the record of the change's figures, and row r17
the signing run of release 1.5, which signs the rebuilt base and then the
change; its figures are the change's. Rows r18a to r18i are builds of
release 1.6 in the working tree on the way to cb7ee82 (r18i in a fresh
clone), timed by sign-off's groups but bench, mutants, DRC and LVS, and row
r18 is its signing run. Every SRAM path figure is an estimate, since the
macro has only a typical view.

=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
run    commit    stage reached    WNS ns    TNS ns    hold ns    overflow  DRC    area um2     record
=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
r01    44b2850   clock tree x3    n/a       n/a       n/a        n/a       n/a    488,398      ``r01_trial_levels.rst``
r02a   44b2850   routed, G = 8    +0.725    0         +0.137     n/r       0      n/r          ``r02_first_route.rst``
r02b   44b2850   routed, G = 8    +0.683    0         +0.138     n/r       0      n/r          ``r02_first_route.rst``
r03    44b2850   clock tree x5    n/a       n/a       n/a        n/a       n/a    n/a          ``r03_clock_trunk.rst``
r04    a98ff77   routed, G = 6    +0.477    0         +0.101     145       0      489,835      ``r04_levels_six.rst``
r05    44b2850   GDS, G = 8       n/a       n/a       n/a        n/a       0      n/r          ``r05_gds_fill.rst``
r06    3588860   sign-off         +0.477    0         +0.101     145       0      489,835      ``r06_signoff.rst``
r07    bec39a5   placement        -6.122    -92.914   n/a        n/a       n/a    n/r          ``r07_unit_regions.rst``
r08    131c631   routed           n/r       n/r       n/r        21        0      n/r          ``r08_read_capture.rst``
r09    131c631   routed x6        n/r       n/r       n/r        0 to 121  0      n/r          ``r09_clock_trunk_rule.rst``
r10    131c631   routed x9        n/r       n/r       n/r        0 to 21   0      n/r          ``r10_overflow_and_tree.rst``
r11    0aa1b9f   sign-off         +0.763    0         +0.117     0         0      494,867      ``r11_signing.rst``
r12    5b39a36   routed x5        n/r       n/r       n/r        0         0-42   n/r          ``r12_scripted_trunk.rst``
r13a   5b39a36   sign-off         +0.625    0         +0.049     0         0      495,379      ``r13_signing_1_1.rst``
r13    856d282   sign-off         +0.736    0         +0.122     0         0      495,379      ``r13_signing_1_1.rst``
r14a   e7456ee   sign-off, part   n/r       n/r       n/r        0         0      n/r          ``r14_release_1_2.rst``
r14b   bbf92ce   sign-off         +0.488    0         +0.103     0         0      497,108      ``r14_release_1_2.rst``
r14c   c2c549b   sign-off         +0.488    0         +0.103     0         0      497,108      ``r14_release_1_2.rst``
r14    3f61805   sign-off         +0.619    0         +0.099     0         0      500,689      ``r14_release_1_2.rst``
r15a   40f31f3   change, timed    -1.593    n/r       +0.095     0         0      n/r          ``r15_release_1_3.rst``
r15b   40c70d4   change, timed    -2.130    n/r       +0.094     0         0      n/r          ``r15_release_1_3.rst``
r15c   n/r       change, timed    +0.093    0         +0.094     0         0      n/r          ``r15_release_1_3.rst``
r15d   n/r       change, timed    +0.072    0         +0.094     0         0      n/r          ``r15_release_1_3.rst``
r15e   8b22575   change, signed   +0.199    0         +0.096     0         0      500,689      ``r15_release_1_3.rst``
r15f   c3efcaa   change, timed    +0.221    0         +0.095     0         0      n/r          ``r15_release_1_3.rst``
r15    40fa6aa   sign-off x2      +0.221    0         +0.095     0         0      500,689      ``r15_release_1_3.rst``
r16a   1791a94   sign-off, part   +0.512    0         +0.119     1 edge    0      n/r          ``r16_release_1_4.rst``
r16b   e361d0f   sign-off, part   +0.699    0         +0.136     0         0      497,577      ``r16_release_1_4.rst``
r16    a1592fa   sign-off         +0.699    0         +0.136     0         0      497,577      ``r16_release_1_4.rst``
r17a   32fc9be   change, timed    +0.587    0         +0.136     0         0      497,577      ``r17_release_1_5.rst``
r17b   n/r       change, timed    +0.698    0         +0.135     0         0      n/r          ``r17_release_1_5.rst``
r17c   99d0f9f   change, timed    +0.698    0         +0.135     0         0      n/r          ``r17_release_1_5.rst``
r17d   3db65b8   change, timed    +0.698    0         +0.135     0         0      n/r          ``r17_release_1_5.rst``
r17e   cfb121b   change, part     +0.698    0         +0.135     0         0      497,577      ``r17_release_1_5.rst``
r17    8a865ef   sign-off x2      +0.698    0         +0.135     0         0      497,577      ``r17_release_1_5.rst``
r18a   41a8c65   sign-off, part   +0.072    0         -0.572     0         0      513,560      ``r18_release_1_6.rst``
r18b   da5a1c0   clock tree       n/a       n/a       n/a        n/a       n/a    n/r          ``r18_release_1_6.rst``
r18c   da5a1c0   clock tree       n/a       n/a       n/a        n/a       n/a    n/r          ``r18_release_1_6.rst``
r18d   da5a1c0   sign-off, part   +0.484    0         +0.138     0         0      497,180      ``r18_release_1_6.rst``
r18e   1311355   sign-off, part   +0.487    0         +0.131     0         0      497,019      ``r18_release_1_6.rst``
r18f   eef6453   placement        n/a       n/a       n/a        n/a       n/a    n/r          ``r18_release_1_6.rst``
r18g   8b9a1a0   clock trunk      n/a       n/a       n/a        n/a       n/a    n/r          ``r18_release_1_6.rst``
r18h   cedd99a   sign-off, part   n/r       0         n/r        0         0      n/r          ``r18_release_1_6.rst``
r18i   a504f1e   routed           n/r       n/r       n/r        n/r       n/r    n/r          ``r18_release_1_6.rst``
r18    cb7ee82   sign-off         +0.487    0         +0.131     0         0      497,019      ``r18_release_1_6.rst``
=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
