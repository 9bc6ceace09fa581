# sainfoin_hd, scan shift mode (ps, fF)

# Clocks
# Every clock port runs at 100 MHz while shifting. The test enable holds all
# three clock gates open, and an ICG whose test pin is held at 1 passes no
# rising edge in the timer, so each gate output gets a divide-by-1 clock.
create_clock -name clk_fast -period 10000 [get_ports clk_fast]
create_generated_clock -name clk_fast_gated -source [get_ports clk_fast] -divide_by 1 [get_pins u_clkgen.u_gate_fast.u_icg/GCLK]
create_generated_clock -name clk_div2 -source [get_ports clk_fast] -divide_by 1 [get_pins u_clkgen.u_gate_div2.u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_fast] -divide_by 1 [get_pins u_clkgen.u_gate_div4.u_icg/GCLK]
create_generated_clock -name arr_clk -source [get_pins u_clkgen.u_gate_div4.u_icg/GCLK] -master_clock clk_div4 -divide_by 1 [get_ports arr_clk]
create_clock -name lnk_clk0 -period 10000 [get_ports lnk_clk0]
create_clock -name lnk_clk1 -period 10000 [get_ports lnk_clk1]
create_clock -name lnk_clk2 -period 10000 [get_ports lnk_clk2]
create_clock -name lnk_clk3 -period 10000 [get_ports lnk_clk3]
create_clock -name lnk_clk4 -period 10000 [get_ports lnk_clk4]
create_clock -name lnk_clk5 -period 10000 [get_ports lnk_clk5]
create_clock -name lnk_clk6 -period 10000 [get_ports lnk_clk6]
create_clock -name lnk_clk7 -period 10000 [get_ports lnk_clk7]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/sainfoin_hd.ports.sdc

# Scan ports
# The tester takes a fifth of the shift period on each side.
for {set chain 0} {$chain < 58} {incr chain} {
  set_input_delay {*}[at_mean_arrival [scan_clock $chain]] 2000 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival [scan_clock $chain]] 2000 [get_ports "scan_out\[$chain\]"]
}
