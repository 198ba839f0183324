Runs
====

One row per run that reached a stage worth recording. WNS and TNS are the
pixel clock's setup figures at ss with the grade's derates, hold is the worst
hold slack over both modes and all corners, overflow is global-route
overflow, DRC is the router's count, area is the standard-cell area without
taps and fill. Figures rest on estimated wires before routing and on
extracted parasitics after it. Every SRAM path figure is an estimate, since
the macro has only a typical view.

=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
run    commit    stage reached    WNS ns    TNS ns    hold ns    overflow  DRC    area um2     record
=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
r01    44b2850   clock tree x3    n/a       n/a       n/a        n/a       n/a    488,398      ``r01_trial_levels.rst``
=====  ========  ===============  ========  ========  =========  ========  =====  ===========  ==============================
