# sfh_ingress, functional mode (ps, fF)

# Core clocks
# The partition sees the top's gated clocks on its ports. clk_div2 and
# clk_div4 pass one clk_fast pulse every second and fourth edge, so their high
# phase is half a clk_fast period and their rising edges line up with it.
create_clock -name clk_fast -period 888.9 [get_ports clk_fast]
create_clock -name clk_div2 -period 1777.8 -waveform {0 444.45} [get_ports clk_div2]
create_clock -name clk_div4 -period 3555.6 -waveform {0 444.45} [get_ports clk_div4]
set_clock_uncertainty -setup 26.7 [get_clocks clk_fast]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]
# The same 40 ps for the top between two core clocks, on top of the
# capture clock's own 3% (see "Core clocks across each other" in the
# interface constraints)
set_clock_uncertainty -setup 66.7 -from [get_clocks {clk_div2 clk_div4}] -to [get_clocks clk_fast]
set_clock_uncertainty -setup 93.4 -from [get_clocks {clk_fast clk_div4}] -to [get_clocks clk_div2]
set_clock_uncertainty -setup 146.7 -from [get_clocks {clk_fast clk_div2}] -to [get_clocks clk_div4]

# Link clocks
create_clock -name lnk_clk0 -period 3200 [get_ports lnk_clk0]
create_clock -name lnk_clk1 -period 3200 [get_ports lnk_clk1]
set_clock_uncertainty -setup 96 [get_clocks {lnk_clk0 lnk_clk1}]

set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional mode: no scan shift, scan muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable held low.
set_case_analysis 0 [get_ports scan_en]

source constraints/sfh_ingress.ports.sdc

# Scan ports
# Chains 0 and 1 hold the lnk_clk0 flops, 2 and 3 the lnk_clk1 flops, and 4 to
# 9 the core group. In this mode they carry no data, so they get a nominal 100 ps.
set_input_delay {*}[at_mean_arrival lnk_clk0] 100 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}[at_mean_arrival lnk_clk1] 100 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}[at_mean_arrival clk_fast] 100 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}[at_mean_arrival lnk_clk0] 100 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}[at_mean_arrival lnk_clk1] 100 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}[at_mean_arrival clk_fast] 100 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
