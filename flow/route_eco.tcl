# Routing ECO on the routed level: the router's hook routes again the nets
# that the markers left by the route stage name, with the fillers taken out
# and put back around it

source $::env(FLOW_DIR)/load.tcl
set reports $::env(RESULTS_DIR)/reports

remove_fillers
if {[info exists ::env(ECO_ROUTE_TCL)] && $::env(ECO_ROUTE_TCL) ne ""} {
  source $::env(ECO_ROUTE_TCL)
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_2_eco.odb
