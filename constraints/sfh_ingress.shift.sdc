# sfh_ingress, scan shift mode (ps, fF)

# Clocks
# Every clock port runs at 100 MHz while shifting. The top opens its clock
# gates in this mode, so clk_div2 and clk_div4 arrive as plain copies of the
# shift clock.
create_clock -name clk_fast -period 10000 [get_ports clk_fast]
create_clock -name clk_div2 -period 10000 [get_ports clk_div2]
create_clock -name clk_div4 -period 10000 [get_ports clk_div4]
create_clock -name lnk_clk0 -period 10000 [get_ports lnk_clk0]
create_clock -name lnk_clk1 -period 10000 [get_ports lnk_clk1]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/sfh_ingress.ports.sdc

# Scan ports
# Chains 0 and 1 hold the lnk_clk0 flops, 2 and 3 the lnk_clk1 flops, and 4 to
# 9 the core group. The tester takes a fifth of the shift period on each side.
set_input_delay {*}[at_mean_arrival lnk_clk0] 2000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}[at_mean_arrival lnk_clk1] 2000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}[at_mean_arrival clk_fast] 2000 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}[at_mean_arrival lnk_clk0] 2000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}[at_mean_arrival lnk_clk1] 2000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}[at_mean_arrival clk_fast] 2000 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
