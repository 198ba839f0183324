# the root inverter of pix_clk at its smallest size, so that the transition
# on its long net passes the clock limit of the constraints by far
set block [ord::get_db_block]
[$block findInst clkbuf_0_pix_clk] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
