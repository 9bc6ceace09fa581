# pair_top with clk_div2 taken at its port, so that the capture register sees
# it after the eight buffers (ps)

# Clocks
create_clock -name clk_fast -period 1000 [get_ports clk_fast]
create_clock -name clk_div2 -period 2000 -waveform {0 500} [get_ports clk_div2]

# Ports
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_div2 [get_ports q]
