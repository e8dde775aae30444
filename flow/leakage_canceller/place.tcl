# Placement with scan chains

source $::env(FLOW_DIR)/setup.tcl
set scan_procs_only 1
source $::env(FLOW_DIR)/scan.tcl

# Thin out cells in front of each macro's pins while placing globally
# The hold buffers of the macro inputs and the wires into the pins need room there. The
# blockages go again before legalizing, because the taps in those rows may not lie under one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set pin_channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set west_pins [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set ly [expr {max($core_bottom, double([$box yMin]) / $units)}]
  set uy [expr {min($core_top, double([$box yMax]) / $units)}]
  if {$west_pins} {
    set ux [expr {double([$box xMin]) / $units - $macro_halo}]
    set lx [expr {max($core_left, $ux - $pin_channel_depth)}]
  } else {
    set lx [expr {double([$box xMax]) / $units + $macro_halo}]
    set ux [expr {min($core_right, $lx + $pin_channel_depth)}]
  }
  lappend pin_channels [create_blockage -region [list $lx $ly $ux $uy] -max_density $pin_channel_density]
}

# Place once to find where the flops lie
global_placement -density $place_density

# Stitch the chains by location and place again with them
stitch_scan_chains
buffer_scan_enable $scan_enable_fanout
global_placement -density $place_density -timing_driven -incremental

# Lift the pin channel limits before legalizing
foreach blockage $pin_channels {
  odb::dbBlockage_destroy $blockage
}

# Put a buffer on every switching port, as the chip's wires reach the block through one
buffer_ports -inputs -outputs

# Repair slew, load and timing at the slow corner, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $::env(STAGE_OUTPUT)

save_stage $::env(STAGE_OUTPUT)
