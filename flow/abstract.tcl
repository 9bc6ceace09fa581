# Abstract of a placed or routed partition for the top: the LEF, with the
# slow corner, and a timing view of VIEW_CORNER. Views from placement are
# estimates until the partition is routed.

source $::env(FLOW_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
# The extraction reaches timing only through a SPEF read back; a view written
# straight after it had no wires, and its clock to net1_data[0] came 27 ps
# under the partition timed alone at SS.
if {$::env(ABSTRACT_STAGE) eq "final"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$::env(DESIGN_NAME)_$corner.spef
  read_spef $views/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
