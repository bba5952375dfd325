# Internal clock constraints, beside the generated pin constraints

# PLL A takes bx_clk_p on its dedicated input, so nextpnr derives the
# frequencies of its outputs from the pin constraint. The DCSC outputs and
# PLL C need no line of their own.
