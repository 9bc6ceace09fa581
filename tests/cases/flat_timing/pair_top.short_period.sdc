# pair_top with a clk_fast period that no register pair meets (ps)

source tests/cases/flat_timing/pair_top.sdc

# Clocks
create_clock -name clk_fast -period 20 [get_ports clk_fast]
