# u_sram_b0c0's port-0 clock moved from its leaf buffer to the net of the clock
# input, so that it arrives about two nanoseconds before its capture registers
set block [ord::get_db_block]
set clock_pin [[$block findInst u_sram_b0c0.u_macro] findITerm clk0]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm pix_clk] getNet]
