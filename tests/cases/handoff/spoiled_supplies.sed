# the netlist with supplies with the first SRAM's vssd1 on VDD, one diode's VNB left
# open and another diode moved to a neighbouring port, which the read-back of the
# netlist must reject
/ \\u_sram_b0c0\.u_macro  (/,/;$/s/\.vssd1(VSS)/.vssd1(VDD)/
/ ANTENNA_100 (/,/;$/{/^    \.VNB(VSS),$/d}
s/ ANTENNA_10 (\.DIODE(ahb_hwdata\[31\]),/ ANTENNA_10 (.DIODE(ahb_hwdata[30]),/
