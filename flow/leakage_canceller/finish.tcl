# Fill, final database and GDS

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/ir.tcl

# Fill the rows and join the fillers' supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the wiring and the router's rules once more
check_routed_wiring
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt

# Count what must be zero before hand-off
set block [ord::get_db_block]
set unplaced 0
set open_supplies 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
set report [open $::env(STAGE_OUTPUT).drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report
set gate [open $::env(STAGE_OUTPUT).gate.rpt w]
puts $gate "unplaced_instances $unplaced"
puts $gate "unconnected_supply_pins $open_supplies"
puts $gate "unrouted_nets $unrouted"
puts $gate "router_violations $markers"
close $gate

save_stage $::env(STAGE_OUTPUT)
write_verilog $::env(STAGE_OUTPUT).v

# Stream out with the cells' layouts
stream_layout $platform/KLayout/asap7.lyt \
  [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] \
  {fakeram.*} $::env(STAGE_OUTPUT).gds

# Time the final layout on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
read_constraints
report_stage $::env(STAGE_OUTPUT)

# Estimate static IR drop with the chip's feeds
report_ir_drop $::env(STAGE_OUTPUT)
