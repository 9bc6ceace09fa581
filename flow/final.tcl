# Final stage: extraction, reports and the layout files for sign-off and the
# level above

source $::env(FLOW_DIR)/load.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $::env(RESULTS_DIR)/final.spef
source $::env(FLOW_DIR)/report_stage.tcl

write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb
