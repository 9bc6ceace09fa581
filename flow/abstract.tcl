# Abstract of a placed or routed partition for the top: LEF and a slow-corner
# timing view. The view comes from placement, so it is an estimate until the
# partition is routed.

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_slow $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_slow.lib
