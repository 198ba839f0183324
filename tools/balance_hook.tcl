# sub-sessions of the clock balance: the layout tool for layout scripts, and
# OpenROAD for the extraction, since the layout tool's own extraction read 8%
# more capacitance than sign-off's on the same DEF
proc balance_layout_script {script log settings} {
    exec env {*}$settings $::env(BALANCE_LAYOUT_EXE) -no_init -threads $::env(NUM_CORES) -exit $script > $log 2>@1
}

proc balance_extraction_script {script log settings} {
    exec env {*}$settings $::env(BALANCE_EXTRACT_EXE) -no_init -threads $::env(NUM_CORES) -exit $script > $log 2>@1
}
