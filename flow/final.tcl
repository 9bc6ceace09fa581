# Final stage: extraction, reports and the layout files for sign-off and the
# level above

source $::env(FLOW_DIR)/load.tcl

set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
write_spef $::env(RESULTS_DIR)/final.spef
# The extraction reaches timing only through the SPEF read back
read_spef $::env(RESULTS_DIR)/final.spef
source $::env(FLOW_DIR)/report_stage.tcl

write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb
