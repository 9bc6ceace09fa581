# pair_top with lnk_clk0 on clk_fast and again after the fifth clock buffer,
# so that the capture register sees it about 130 ps after the others (ps)

# Clocks
create_clock -name lnk_clk0 -period 3200 [list [get_ports clk_fast] [get_pins u_delay4/Y]]

# Ports
set_input_delay 100 -clock lnk_clk0 [get_ports d]
set_output_delay 0 -clock lnk_clk0 [get_ports q]
