# pair_top with its clocks created in a loop, which sta reads and the clock
# check cannot (ps)

# Clocks
foreach name {clk_fast clk_div2} {
  create_clock -name $name -period 1000 [get_ports $name]
}

# Ports
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_div2 [get_ports q]
