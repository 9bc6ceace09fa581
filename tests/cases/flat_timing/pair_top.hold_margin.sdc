# pair_top with a hold uncertainty larger than any path (ps)

source tests/cases/flat_timing/pair_top.sdc

# Clocks
set_clock_uncertainty -hold 500 [all_clocks]
