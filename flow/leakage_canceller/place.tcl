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

# Registers within a few gates of a port, as the clock check finds them
proc port_registers {net direction {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[string match SDF* $master]} {
        lappend found $inst
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend found {*}[port_registers [$out getNet] $direction [expr {$depth + 1}]] }
        }
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[string match SDF* $master]} {
        lappend found $inst
      } else {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} { lappend found {*}[port_registers [$in getNet] $direction [expr {$depth + 1}]] }
        }
      }
    }
  }
  return $found
}

# Keep the stream port registers in strips along their edges
# Placed freely, the PRACH port registers lay 60 to 120 um from their pins, behind long port wires.
set strip_bottom [expr {$core_top - $port_strip_height}]
set strips [dict create \
  west [list $core_left [expr {$core_left + $port_strip_width}]] \
  east [list [expr {$core_right - $port_strip_width}] $core_right]]
set regions {}
dict for {edge span} $strips {
  lassign $span lx ux
  set region [odb::dbRegion_create $block ${edge}_port_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $units)}] [expr {round($strip_bottom * $units)}] \
    [expr {round($ux * $units)}] [expr {round($core_top * $units)}]
  dict set regions $edge $region
}
set kept {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_prach|s_pusch|m_clean)_} [$bterm getName]]} continue
  set edge [expr {[string match m_clean_* [$bterm getName]] ? "east" : "west"}]
  foreach flop [port_registers [$bterm getNet] [$bterm getIoType]] {
    if {[dict exists $kept [$flop getName]]} continue
    [dict get $regions $edge] addInst $flop
    dict set kept [$flop getName] $edge
  }
}
puts "place: [dict size $kept] port registers kept in their edge strips"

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

# Add the spare cell groups beside the logic that they serve
source $::env(FLOW_DIR)/spares.tcl

# Put a buffer on every switching port, as the chip's wires reach the block through one
# An LVT buffer, like the port registers, keeps the rising and falling edges of the port paths close.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair slew, load and timing at the slow corner, then legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $::env(STAGE_OUTPUT)

save_stage $::env(STAGE_OUTPUT)
