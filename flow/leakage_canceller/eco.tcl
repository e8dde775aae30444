# ECO on the final database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]

# Time on the final layout's own extraction
read_spef $::env(ECO_SPEF)
read_constraints
remove_fillers

# Keep every standing cell in place, so that only new and resized cells move
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# Apply the edits of the change, or repair timing alone
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_hold $hold_margin
}
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Reroute only the nets of new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: rerouting [dict size $touched] nets"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_routed_wiring

# Fill again and save
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
report_stage $::env(STAGE_OUTPUT)
save_stage $::env(STAGE_OUTPUT)
