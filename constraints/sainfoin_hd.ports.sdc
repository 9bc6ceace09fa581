# sainfoin_hd interfaces, derates and crossings, shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# Both SRAMs have only a typical view, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# Each group takes its reference once, before its -max and -min lines.
# at_mean_arrival updates timing, and when the SDC is read again after the
# tree, an update between the two lines would find an output's -max on the
# reference pin but its -min still on the clock edge, and the router warns
# of a -min over the -max.

# Links (lnk_clk0 to lnk_clk7)
for {set link 0} {$link < 8} {incr link} {
  set words [get_ports "rx${link}_valid rx${link}_data*"]
  set reference [at_mean_arrival lnk_clk$link]
  set_input_delay {*}$reference -max 1400 $words
  set_input_delay {*}$reference -min 0 $words
}

# Array link (arr_clk)
# The array samples the data and launches its credits on arr_clk, which leaves
# beside them from the clk_div4 gate. Both directions are timed against that
# forwarded clock at its port, so the skew between arr_clk and the data ports
# is part of the budget.
set array_outputs [get_ports {arr*_valid* arr*_eoe* arr*_data* arr_phase arr_ready}]
set_output_delay -clock arr_clk -max 1800 $array_outputs
set_output_delay -clock arr_clk -min 0 $array_outputs
set_input_delay -clock arr_clk -max 1800 [get_ports arr*_credit]
set_input_delay -clock arr_clk -min 0 [get_ports arr*_credit]

# APB (pclk)
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set reference [at_mean_arrival pclk]
set_input_delay {*}$reference -max 4000 $apb_inputs
set_input_delay {*}$reference -min 0 $apb_inputs
set_output_delay {*}$reference -max 4000 $apb_outputs
set_output_delay {*}$reference -min 0 $apb_outputs

# Resets
# rst_n, presetn and lnk_rst_n0 to lnk_rst_n7 are asynchronous and enter
# reset synchronisers. Their release is bounded to one clk_div2 period.
set_max_delay 1777 -ignore_clock_latency -from [get_ports {rst_n presetn lnk_rst_n*}]
# Asynchronous reset inputs: no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n presetn lnk_rst_n*}]

# APB crossings
# Request level, acknowledge level and the address, data and response words
# they qualify cross between pclk and clk_div4 through two-flop synchronisers.
# Each path is bounded to one clk_div2 period.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div4]
# pclk and clk_div4 are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div4]
# Acknowledge and response words back to pclk, bounded as above.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks pclk]
# clk_div4 and pclk are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks pclk]
# The core reset enters the APB side's reset synchroniser from a clk_fast
# register, bounded as above.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks pclk]
# clk_fast and pclk are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks pclk]

# Scan ports
# In partition p, chains 10p and 10p+1 hold the flops of link 2p, chains 10p+2
# and 10p+3 those of link 2p+1, and 10p+4 to 10p+9 its core group. Chains 40
# to 56 hold the top's core group and 57 its pclk flops.
proc scan_clock {chain} {
  if {$chain == 57} { return pclk }
  if {$chain < 40 && $chain % 10 < 4} { return lnk_clk[expr {2 * ($chain / 10) + ($chain % 10) / 2}] }
  return clk_fast
}
