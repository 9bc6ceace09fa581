# pair_top with one clock on both clock ports, so that the capture register
# lags the others by the eight buffers (ps)

# Clocks
create_clock -name clk_fast -period 1000 [get_ports {clk_fast clk_div2}]

# Ports
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_fast [get_ports q]
