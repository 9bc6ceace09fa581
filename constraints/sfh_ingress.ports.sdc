# sfh_ingress interfaces, derates and crossings, shared by both modes

# Drivers and loads
# Timing views are written with SFH_TIMING_VIEW set, which leaves the drivers
# out, because the view writer would add the clock port's driver to every arc.
if {![info exists ::env(SFH_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Core clocks across each other
# clk_fast, clk_div2 and clk_div4 reach the partition's pins through three
# gated branches of the top's tree, which share only the tree above the
# gates. Alone, the partition sees its three clock ports at one time, but in
# flat timing of the top (the specification, Clocking: up to 80 ps between
# registers of a crossing) a register pair across two of these clocks met
# up to 39 ps more of arrival difference and branch derate at FF than the
# partition alone had counted. A path between two of them therefore keeps
# 40 ps for the top beside the 8 ps of hold uncertainty.
foreach launch {clk_fast clk_div2 clk_div4} {
  foreach capture {clk_fast clk_div2 clk_div4} {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold 48 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# Port budgets come from the top floorplan, where every partition port meets
# top logic or an SRAM within a short distance. Times are the share that the
# top takes outside the partition pin, counted from the mean clock arrival.
# Each group takes its reference once, before its -max and -min lines.
# at_mean_arrival updates timing, and when the SDC is read again after the
# tree, an update between the two lines would find an output's -max on the
# reference pin but its -min still on the clock edge, and the router warns
# of a -min over the -max.

# Links (lnk_clk0, lnk_clk1)
# The top takes 1400 ps outside its own link pins, which lie on the south
# edge right at the partition's south pins. We add 100 ps for the skew across
# the boundary, and the top's input buffer and few um of wire fit in the rest.
set reference [at_mean_arrival lnk_clk0]
set_input_delay {*}$reference -max 1500 [get_ports {rx0_valid rx0_data*}]
set_input_delay {*}$reference -min 0 [get_ports {rx0_valid rx0_data*}]
set reference [at_mean_arrival lnk_clk1]
set_input_delay {*}$reference -max 1500 [get_ports {rx1_valid rx1_data*}]
set_input_delay {*}$reference -min 0 [get_ports {rx1_valid rx1_data*}]

# Lookup, address out (clk_div2)
# The lookup SRAM stands right above the lookup pins, its address pins within
# about 40 um. Outside the pin: 40 ps of wire and buffer, about five hold
# buffers at the SRAM input (100 ps at SS), the SRAM setup of 50 ps with its
# 10% derate and 100 ps of skew across the boundary, about 300 ps. We leave
# the top twice that, which still gives the partition 1124 ps.
set reference [at_mean_arrival clk_div2]
set_output_delay {*}$reference -max 600 [get_ports {lut*_req lut*_addr*}]
set_output_delay {*}$reference -min 0 [get_ports {lut*_req lut*_addr*}]

# Lookup, data in (clk_div2)
# SRAM clock to output 218 ps, 240 ps with the derate, 40 ps of wire and
# 100 ps of skew.
set reference [at_mean_arrival clk_div2]
set_input_delay {*}$reference -max 400 [get_ports lut*_rdata*]
set_input_delay {*}$reference -min 0 [get_ports lut*_rdata*]

# Stage-1 outputs (clk_fast)
# The stage-2 switch sits in the channel above the partition pair, within
# about 60 um. Its input buffer is bypassed when empty, so a flit goes through
# its routing, arbitration and select into its output register in the same
# cycle: 50 ps of wire, about 330 ps of switch logic, 20 ps setup and 100 ps of
# skew. The partition keeps 362 ps from its output register to the pin.
set reference [at_mean_arrival clk_fast]
set_output_delay {*}$reference -max 500 [get_ports {net*_valid net*_kind net*_mask* net*_data*}]
set_output_delay {*}$reference -min 0 [get_ports {net*_valid net*_kind net*_mask* net*_data*}]

# Stage-1 credits in (clk_fast)
# Each credit leaves a register of the stage-2 switch: 50 ps clock to output,
# 50 ps of wire and buffer, 100 ps of skew, and 50 ps of margin.
set reference [at_mean_arrival clk_fast]
set_input_delay {*}$reference -max 250 [get_ports net*_credit]
set_input_delay {*}$reference -min 0 [get_ports net*_credit]

# Configuration bus (clk_div4)
# The register engine sits at the west end, up to 260 um from partition 3:
# 60 ps clock to output, about 200 ps of buffered wire and 100 ps of skew.
# Register accesses land in clk_div4 registers, so the engine may decode in
# the cycle it drives the bus, and we leave it 1200 ps.
set reference [at_mean_arrival clk_div4]
set_input_delay {*}$reference -max 1200 [get_ports {cfg_addr* cfg_wr cfg_rd cfg_wdata*}]
set_input_delay {*}$reference -min 0 [get_ports {cfg_addr* cfg_wr cfg_rd cfg_wdata*}]
set_output_delay {*}$reference -max 1200 [get_ports cfg_rdata*]
set_output_delay {*}$reference -min 0 [get_ports cfg_rdata*]

# Run settings (clk_div4)
# RUN, START_STAMP and the link enables leave engine registers directly and
# reach the stage-1 switch, which samples them on the next clk_fast edge. The
# same 360 ps of register, wire and skew apply, with 40 ps of margin.
set reference [at_mean_arrival clk_div4]
set_input_delay {*}$reference -max 400 [get_ports {cfg_run cfg_start_stamp* cfg_link_en*}]
set_input_delay {*}$reference -min 0 [get_ports {cfg_run cfg_start_stamp* cfg_link_en*}]

# Core reset (clk_fast)
# core_rst_n leaves a clk_fast register in the clock generator at the west
# end: 60 ps, 200 ps of wire over 260 um, 100 ps of skew and 40 ps of margin.
set reference [at_mean_arrival clk_fast]
set_input_delay {*}$reference -max 400 [get_ports rst_n]
set_input_delay {*}$reference -min 0 [get_ports rst_n]

# Link resets
# lnk_rst_n0 and lnk_rst_n1 are asynchronous and enter reset synchronisers.
# Their release is bounded to one clk_div2 period, and hold has no meaning.
set_max_delay 1777 -ignore_clock_latency -from [get_ports {lnk_rst_n0 lnk_rst_n1}]
# Asynchronous reset input: no hold relation to any clock.
set_false_path -hold -from [get_ports {lnk_rst_n0 lnk_rst_n1}]

# Link clock crossings
# Gray pointers, the FIFO words they qualify, the OVERFLOW Gray copy, its clear
# toggle and the core reset cross between the link clocks and the core clocks
# through synchronisers. Each path is bounded to one clk_div2 period, so that
# a Gray code settles before the next capture.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks {lnk_clk0 lnk_clk1}] -to [get_clocks {clk_div2 clk_div4}]
# Link clocks and core clocks are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks {lnk_clk0 lnk_clk1}] -to [get_clocks {clk_div2 clk_div4}]
# Read Gray pointers, clear toggles and the core reset into the link domains,
# bounded as above.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks {clk_fast clk_div2 clk_div4}] -to [get_clocks {lnk_clk0 lnk_clk1}]
# Core clocks and link clocks are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks {clk_fast clk_div2 clk_div4}] -to [get_clocks {lnk_clk0 lnk_clk1}]
