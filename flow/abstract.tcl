# Abstract of a placed or routed partition for the top: the LEF, with the
# slow corner, and a timing view of VIEW_CORNER. Views from placement are
# estimates until the partition is routed.

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
