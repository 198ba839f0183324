# the pixel clock's root inverter moved along its row to the core's west edge,
# which the fingerprint check must reject
/^ *- clkbuf_0_pix_clk /s/( [0-9]* \([0-9]*\) )/( 460 \1 )/
