# Metal-only change on the routed base

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/ir.tcl
set block [ord::get_db_block]

# Record every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the patch table
set rows {}
set table [open $::env(ECO_PATCH)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "metal eco: unread line of $::env(ECO_PATCH): $line"
  }
  lappend rows $fields
}
close $table
puts "metal eco: [llength $rows] rows in $::env(ECO_PATCH)"

global_route -start_incremental

# Move each pin of the table to its net, making the change's own nets
set touched {}
set created 0
set moved 0
set opened 0
foreach row $rows {
  lassign $row role name master stands connections
  if {$role ni {gate flop clockgate scan input}} {
    error "metal eco: unknown row kind $role in $::env(ECO_PATCH)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal eco: no $master named $name"
  }
  # Free the used spares of their dont_touch, which stops any change of their pins
  if {$role in {gate flop clockgate}} {
    $inst setDoNotTouch 0
  }
  set pairs {}
  set was ""
  foreach connection [split $connections " "] {
    lassign [split $connection "="] pin net_name
    if {$pin eq "was"} {
      set was $net_name
    } else {
      lappend pairs $pin $net_name
    }
  }

  # Open a spare clock gate by its enable alone, from the low tie that the row names
  if {$role eq "clockgate"} {
    if {[llength $pairs] != 2 || [lindex $pairs 0] ne "ENA" || $was eq ""} {
      error "metal eco: $name must move ENA alone, from a named net: $connections"
    }
    incr opened
  }
  foreach {pin net_name} $pairs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$was ne "" && ($old eq "NULL" || [$old getName] ne $was)} {
      error "metal eco: $name/$pin is not on $was"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "metal eco: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      incr created
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    # A clock gate's enable joins its group's high tie, which placement left dont_touch
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] $net
    incr moved
  }
}
puts "metal eco: $moved pins moved, $created nets made, $opened spare clock gates opened"

# Route the touched nets again and leave every other wire as it is
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: rerouting [dict size $touched] nets"
set rerouted [open $::env(STAGE_OUTPUT).rerouted.txt w]
puts $rerouted [join [lsort [dict keys $touched]] "\n"]
close $rerouted
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).route_drc.rpt -verbose 1

# Stop if any cell changed its master, place or orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "metal eco: $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal eco: $changed cells changed, which a metal-only change must not"
}

# Check the wiring and the router's rules once more
check_placement -verbose
check_routed_wiring
drt::check_drc -output_file $::env(STAGE_OUTPUT).drc.rpt

# Count what must be zero before hand-off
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

# Time the changed layout on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
read_constraints
report_stage $::env(STAGE_OUTPUT)

# Estimate static IR drop with the chip's feeds
report_ir_drop $::env(STAGE_OUTPUT)
