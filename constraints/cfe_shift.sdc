if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# pixel clock at the shift rate
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 1.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# fabric clock at the shift rate
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# every scan cell takes its scan input and every clock gate is open while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the pixel reset synchronizer, so the tester drives the reset pins
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# grade derates and transition limits
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
} else {
    set grade_dir [file join [file dirname [info script]] .. build grade]
}
source [file join $grade_dir grade.tcl]

# pixel-clock ports
# the functional ports keep their functional budgets, which do not follow the clock rate
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# object finder
set of_inputs [get_ports -filter "direction == input" of_*]
set_input_delay {*}$outside -max 5.0 $of_inputs
set_input_delay {*}$outside -min 0.0 $of_inputs
set_output_delay {*}$outside -max 5.0 [get_ports of_ready]
set_output_delay {*}$outside -min 0.0 [get_ports of_ready]

# image store
set_output_delay {*}$outside -max 5.6 [get_ports is_*]
set_output_delay {*}$outside -min 0.0 [get_ports is_*]

# event processor
set_input_delay {*}$outside -max 6.8 [get_ports ev_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ev_ready]
set ev_outputs [get_ports -filter "direction == output" ev_*]
set_output_delay {*}$outside -max 6.8 $ev_outputs
set_output_delay {*}$outside -min 0.0 $ev_outputs

# scan chains 0 to 6
# the tester drives scan_in and strobes scan_out within 40% of the shift period, which
# leaves 24 ns for the route across the die
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[6:0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6:0]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[6:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6:0]}]

# pixel reset
# pix_rst_n is asynchronous to both clocks; its zero delay only gives the port a clock,
# and the bound below replaces the timing to an edge
set_input_delay {*}$outside 0.0 [get_ports pix_rst_n]
# the pixel reset enters at the first stage of its synchronizer (in test mode straight at
# the reset pins), so it is bounded rather than timed to an edge
set_max_delay -ignore_clock_latency 12.5 -from [get_ports pix_rst_n]
# the asynchronous pixel reset has no hold relation to pix_clk
set_false_path -hold -from [get_ports pix_rst_n]

# fabric-clock ports
set outside [at_mean_arrival fab_clk]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# bus reset, released synchronously by the system
set_input_delay {*}$outside -max 9.0 [get_ports fab_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports fab_rst_n]

# scan chain 7
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# crossings
set sync_inputs [get_pins -hierarchical -filter "full_name =~ *u_sync_*stage_q?0?*/D" *]
set cfg_hold [get_cells -hierarchical -filter "full_name =~ *u_cfg_cdc?cfg_hold_q?*" *]
set cfg_snap [get_cells -hierarchical -filter "full_name =~ *u_cfg_cdc?cfg_snap_q?*" *]
set stat_hold [get_cells -hierarchical -filter "full_name =~ *u_cfg_cdc?stat_hold_q?*" *]
set stat_capture [get_cells -hierarchical -filter "full_name =~ *u_cfg_cdc?stat_q?*" *]
# a synchronizer's first stage samples the other clock's handshake flag; the bound keeps
# that wire within one pixel period, so the handshake takes its two cycles and no more
set_max_delay -ignore_clock_latency 12.5 -to $sync_inputs
# a synchronizer input has no hold relation to its clock
set_false_path -hold -to $sync_inputs
# the configuration word is captured two or more pixel cycles after the hold register
# loads, once the acknowledge has passed its synchronizer, so one pixel period bounds it
set_max_delay -ignore_clock_latency 12.5 -from $cfg_hold -to $cfg_snap
# the hold register changes again only after the request has dropped and crossed back
set_false_path -hold -from $cfg_hold -to $cfg_snap
# the status word is captured two or more fabric cycles after its hold register loads,
# once the acknowledge has passed its synchronizer, so one pixel period bounds it
set_max_delay -ignore_clock_latency 12.5 -from $stat_hold -to $stat_capture
# the status hold register changes again only after the request has dropped and crossed back
set_false_path -hold -from $stat_hold -to $stat_capture
