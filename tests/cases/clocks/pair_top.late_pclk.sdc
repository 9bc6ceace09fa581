# pair_top with pclk on clk_fast and again after the sixth clock buffer, so
# that the capture register sees it about 83 ps after the others, over the
# skew limit within a level but within the one across the boundary (ps)

# Clocks
create_clock -name pclk -period 10000 [list [get_ports clk_fast] [get_pins u_delay5/Y]]

# Ports
set_input_delay 100 -clock pclk [get_ports d]
set_output_delay 0 -clock pclk [get_ports q]
