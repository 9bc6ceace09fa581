# Routing stage: global route, repair on routed estimates, detailed route,
# then the router's own repair on extracted wires (hook), and fillers

source $::env(FLOW_DIR)/load.tcl
set reports $::env(RESULTS_DIR)/reports

source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# ALLOW_CONGESTION lets a trial go on to detailed routing past an overflow
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose \
  {*}[expr {[info exists ::env(ALLOW_CONGESTION)] ? "-allow_congestion" : ""}]

estimate_parasitics -global_routing
if {![info exists ::env(SKIP_GRT_REPAIR_DESIGN)] || !$::env(SKIP_GRT_REPAIR_DESIGN)} {
  repair_design
}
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

# Repaired cells are legalized and their nets routed again, at a level
# with GLOBAL_REROUTE = 1 by a whole second global route
if {[info exists ::env(GLOBAL_REROUTE)] && $::env(GLOBAL_REROUTE)} {
  detailed_placement
  global_route -congestion_report_file $reports/5_global_route_repaired.rpt \
    {*}[expr {[info exists ::env(ALLOW_CONGESTION)] ? "-allow_congestion" : ""}]
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_global_route_incremental.rpt
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
estimate_parasitics -global_routing
set ::env(STAGE) 5_1_grt
source $::env(FLOW_DIR)/report_stage.tcl

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

if {[info exists ::env(POST_ROUTE_TCL)] && $::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
# Supply pins of the cells added in this stage
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
