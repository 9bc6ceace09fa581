# Partition crossings added to the top's SDC for the flat run (ps)

# Link clock crossings
# These paths lie inside the partitions, which the top's own SDC sees only
# through their timing views, so the bounds of the partition's SDC
# (constraints/sfh_ingress.ports.sdc, "Link clock crossings") are repeated
# here with the top's clock names. The partition's clk_fast is the top's
# clk_fast_gated, and its lnk_clk0 and lnk_clk1 are lnk_clk2p and lnk_clk2p+1.
# Gray pointers, FIFO words, the OVERFLOW Gray copy and its clear toggle cross
# through synchronisers: bounded to one clk_div2 period.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks lnk_clk*] -to [get_clocks {clk_div2 clk_div4}]
# Link clocks and core clocks are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks lnk_clk*] -to [get_clocks {clk_div2 clk_div4}]
# Read Gray pointers, clear toggles and the core reset into the link domains,
# bounded as above.
set_max_delay 1777 -ignore_clock_latency -from [get_clocks {clk_fast_gated clk_div2 clk_div4}] -to [get_clocks lnk_clk*]
# Core clocks and link clocks are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks {clk_fast_gated clk_div2 clk_div4}] -to [get_clocks lnk_clk*]

# Clock gates in shift
# With its test enable held at 1 in shift, sta passes no edge through a clock
# gate and starts the gated clock at the gate's output with no latency before
# it. The test enable is taken as 0 at the three gates instead, so that the
# edge passes with the gate's own delay. In func it is 0 already.
set_case_analysis 0 [get_pins {u_clkgen.u_gate_fast.u_icg/SE u_clkgen.u_gate_div2.u_icg/SE u_clkgen.u_gate_div4.u_icg/SE}]
