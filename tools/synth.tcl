set threads $::env(SYNTH_THREADS)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# libraries: the slow corner sets the units, the SRAM copy comes last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)
read_lef -library $::env(SYNTH_MACRO_LEF)

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# the unit count keeps each unit module whole, so its cells can be counted apart
if {$::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir $::env(GRADE_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.txt
write_netlist $out_dir/$::env(SYNTH_TOP).v
