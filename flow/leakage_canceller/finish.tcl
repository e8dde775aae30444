# Fill, final database and GDS

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/ir.tcl

# Fill the rows and join the fillers' supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the wiring and the router's rules once more
check_wiring
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt

save_stage $::env(STAGE_OUTPUT)
write_verilog $::env(STAGE_OUTPUT).v

# Stream out with the cells' layouts
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] \
  -allow_empty {fakeram.*} \
  $::env(STAGE_OUTPUT).gds

# Time the final layout on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
read_constraints
report_stage $::env(STAGE_OUTPUT)

# Estimate static IR drop with the chip's feeds
report_ir_drop $::env(STAGE_OUTPUT)
