# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands, and timing is repaired after.
set ::clock_tree_built 1
read_sdc $::env(CFE_SDC)
estimate_parasitics -placement
source $::env(CFE_FLOW_DIR)/macro_clock.tcl
source $::env(CFE_FLOW_DIR)/clock_drivers.tcl
repair_timing_helper
macro_read_padding $macros $corners $macro_read_margin $macro_read_delay
source $::env(CFE_FLOW_DIR)/scan_enable.tcl
detailed_placement
check_placement -verbose
