# Clock tree stage: the tree on the placed design, setup and hold repair on
# the propagated clocks, legal placement

source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable {*}$::env(CTS_ARGS)

# The SDC is read again so that the port budgets take the tree's arrival.
set ::env(CLOCK_TREE_BUILT) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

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
