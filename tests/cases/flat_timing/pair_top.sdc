# pair_top, flat timing cases (ps)

# Clocks
# clk_div2 starts after the delay chain, so that its registers see it at the
# same time as clk_fast.
create_clock -name clk_fast -period 1000 [get_ports clk_fast]
create_clock -name clk_div2 -period 2000 -waveform {0 500} [get_pins u_delay7/Y]

# Ports
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_div2 [get_ports q]
