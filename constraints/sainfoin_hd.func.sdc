# sainfoin_hd, functional mode (ps, fF)

# Core clocks
# clk_fast feeds three matched clock gates in the clock generator. The divided
# clocks are generated on the gate outputs from edges of clk_fast, so every
# handoff among the three is timed as a synchronous path. The ICG has an arc
# from CLK to GCLK only, so the timer cannot trace the divided clocks' latency
# through the phase counter that drives the enables.
create_clock -name clk_fast -period 888.9 [get_ports clk_fast]
create_generated_clock -name clk_fast_gated -source [get_ports clk_fast] -edges {1 2 3} [get_pins u_clkgen.u_gate_fast.u_icg/GCLK]
create_generated_clock -name clk_div2 -source [get_ports clk_fast] -edges {1 2 5} [get_pins u_clkgen.u_gate_div2.u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_fast] -edges {1 2 9} [get_pins u_clkgen.u_gate_div4.u_icg/GCLK]
set_clock_uncertainty -setup 26.7 [get_clocks {clk_fast clk_fast_gated}]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]

# Array clock
# arr_clk forwards clk_div4 to the array beside its data.
create_generated_clock -name arr_clk -source [get_pins u_clkgen.u_gate_div4.u_icg/GCLK] -master_clock clk_div4 -divide_by 1 [get_ports arr_clk]
set_clock_uncertainty -setup 106.7 [get_clocks arr_clk]

# Link clocks
create_clock -name lnk_clk0 -period 3200 [get_ports lnk_clk0]
create_clock -name lnk_clk1 -period 3200 [get_ports lnk_clk1]
create_clock -name lnk_clk2 -period 3200 [get_ports lnk_clk2]
create_clock -name lnk_clk3 -period 3200 [get_ports lnk_clk3]
create_clock -name lnk_clk4 -period 3200 [get_ports lnk_clk4]
create_clock -name lnk_clk5 -period 3200 [get_ports lnk_clk5]
create_clock -name lnk_clk6 -period 3200 [get_ports lnk_clk6]
create_clock -name lnk_clk7 -period 3200 [get_ports lnk_clk7]
set_clock_uncertainty -setup 96 [get_clocks lnk_clk*]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]

set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode: no scan shift, clock gates on their phase enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable held low.
set_case_analysis 0 [get_ports scan_en]

source constraints/sainfoin_hd.ports.sdc

# Scan ports
# In this mode the tester drives and reads nothing, so the scan ports are
# bounded like asynchronous ports rather than timed in one clk_fast period
# across the die. The shift mode times them against their chains' clocks.
# Scan inputs are not driven in functional mode: bounded by one clk_div2
# period.
set_max_delay 1777 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan inputs are not driven in functional mode: no hold relation.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan outputs are not sampled in functional mode: bounded by one clk_div2
# period.
set_max_delay 1777 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Scan outputs are not sampled in functional mode: no hold relation.
set_false_path -hold -to [get_ports {scan_out[*]}]
