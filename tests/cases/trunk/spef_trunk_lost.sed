# The name map entries of the two clock roots are gathered in the hold space,
# so that each *D_NET line can be matched to its net by number.
/^\*[0-9][0-9]* clknet_0_\(pix\|fab\)_clk$/H

/^\*D_NET /{
G

# the pixel clock's root net is dropped
/^\*D_NET \(\*[0-9]*\) [^\n]*\n.*\n\1 clknet_0_pix_clk\(\n\|$\)/{
:drop
N
/\n\*END$/!b drop
d
}

# the fabric clock's root net keeps no capacitance and a milliohm per resistor
/^\*D_NET \(\*[0-9]*\) [^\n]*\n.*\n\1 clknet_0_fab_clk\(\n\|$\)/{
s/\n.*//
s/ [^ ]*$/ 0/
:section
n
/^\*CAP$/b capacitors
/^\*RES$/b resistors
b section
:capacitors
n
/^\*RES$/b resistors
s/ [^ ]* *$/ 0/
b capacitors
:resistors
n
/^\*END$/b
s/ [^ ]* *$/ 0.001/
b resistors
}

s/\n.*//
}
