# Global routing and repair on its wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl

# Count the gcell edges over the derated capacity, from the report that a route leaves when it overflows
set congestion_report $::env(STAGE_OUTPUT).congestion.rpt
proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $edges
}
proc keep_report {report suffix} {
  if {[file exists $report]} {
    file rename -force $report $report.$suffix
  }
}
foreach suffix {"" .initial} {
  file delete -force $congestion_report$suffix
}
set overflow [open $::env(STAGE_OUTPUT).overflow.rpt w]

# Route globally and time on its wires
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
estimate_parasitics -placement
read_constraints
global_route -congestion_report_file $congestion_report
puts $overflow "initial_route_edges [overflow_edges $congestion_report]"
keep_report $congestion_report initial
estimate_parasitics -global_routing

# Repair setup on the routed estimate, then route the changes
# Hold is not repaired on this estimate, which overstates the need: of the 818 buffers that such a repair
# added to release 1.0, 446 were needed by no extracted check. Setup repair changes only the cells of
# failing paths, since sizing every cell at once once swapped 9,232 cells to SLVT for one failing pin.
global_route -start_incremental
repair_failing_setup $setup_margin
detailed_placement
global_route -end_incremental
puts $overflow "repaired_route_edges [overflow_edges $congestion_report]"
close $overflow
check_placement -verbose

estimate_parasitics -global_routing
report_stage $::env(STAGE_OUTPUT)
save_stage $::env(STAGE_OUTPUT)

# Stop on any overflow
set channel [open $::env(STAGE_OUTPUT).overflow.rpt]
set counts [read $channel]
close $channel
puts "grt: gcell edges over the derated capacity: [join [split [string trim $counts] \n] {, }]"
foreach name {initial_route_edges repaired_route_edges} {
  set edges [dict get $counts $name]
  if {$edges} { error "grt: $name $edges, see $congestion_report" }
}
