source $::env(PLATFORM_DIR)/setRC.tcl

# grade derates and limits, made from the kit at build time
if {![file exists $::env(GRADE_TCL)]} {
    error "grade set-up $::env(GRADE_TCL) is missing"
}
source $::env(GRADE_TCL)
