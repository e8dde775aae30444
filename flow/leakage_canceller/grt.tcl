# Global routing and repair on its wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# Route globally and time on its wires
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
estimate_parasitics -placement
read_constraints
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt
estimate_parasitics -global_routing

# Repair setup and hold on the routed estimate, then route the changes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage $::env(STAGE_OUTPUT)

save_stage $::env(STAGE_OUTPUT)
