# the functional constraints with the grade's derates taken off again, which check_grade must reject
source [file join [file dirname [info script]] .. .. .. constraints cfe_func.sdc]
unset_timing_derate
