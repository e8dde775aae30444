# Detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl

detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1

# Repair what extraction shows, and route the changes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
add_macro_hold_allowance
hold_repair_begin
repair_routed_design $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules
hold_repair_end
check_routed_wiring
report_stage $::env(STAGE_OUTPUT)

save_stage $::env(STAGE_OUTPUT)
