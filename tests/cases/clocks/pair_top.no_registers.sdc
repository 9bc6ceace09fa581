# pair_top with lnk_clk1 on the output inverter, where it reaches no
# register (ps)

# Clocks
create_clock -name clk_fast -period 1000 [get_ports clk_fast]
create_clock -name clk_div2 -period 2000 -waveform {0 500} [get_pins u_delay7/Y]
create_clock -name lnk_clk1 -period 3200 [get_pins u_out/Y]

# Ports
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_div2 [get_ports q]
