# Abstract of a placed or routed partition for the top: the LEF, with the
# slow corner, and a timing view of VIEW_CORNER. Views from placement are
# estimates until the partition is routed.

source $::env(FLOW_DIR)/load.tcl
if {$::env(ABSTRACT_STAGE) eq "final"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
