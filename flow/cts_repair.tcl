# Repair behind the clock tree at both corners, legal placement

# Under CLOCK_TREE_BUILT the SDC is read with the tree's arrivals for the
# port budgets, and the clocks are propagated with scan_en free
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Delay cells serve hold repair alone, or port buffering and repair pick
# the smallest of them as buffers
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose

# Supply pins of the cells added in this stage
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/report_stage.tcl
