# Placement stage: timing-driven global placement, scan stitching, a second
# pass with the chains in, repair of slew and load, legal placement

source $::env(FLOW_DIR)/load.tcl

if {[info exists ::env(REGIONS_TCL)] && $::env(REGIONS_TCL) ne ""} {
  source $::env(REGIONS_TCL)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Port buffers, before the scan ports carry anything
buffer_ports -inputs -outputs
foreach port $::env(CASE_PORTS) {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(SCAN_PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source $::env(FLOW_DIR)/report_place.tcl
