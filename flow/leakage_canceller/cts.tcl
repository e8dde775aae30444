# Clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/report.tcl
set scan_procs_only 1
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# Detach the macro clock pins from their gates
# The tree builder would otherwise balance the macros on a tree of their own, apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend macro_clocks [list $pin $net]
  $pin disconnect
}
puts "cts: detached [llength $macro_clocks] macro clock pins"

# Build the tree over the clock gates
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $cts_max_skew \
  -apply_ndr half

# Reconnect the macros to the register tree behind their gates
# Each gate moves beside its macro's clock pin and is sized for the pin's 25 fF.
set units [$block getDbUnitsPerMicron]
set macro_gates {}
foreach entry $macro_clocks {
  lassign $entry pin net
  $pin connect $net
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    replace_cell [get_cells [$gate getName]] $macro_clock_gate
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set away [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -2 * $units : 2 * $units}]
    $gate setLocation [expr {$x + $away}] $y
    lappend macro_gates [list $gate [$pin getInst]]
  }
}
detailed_placement
estimate_parasitics -placement

# Move a clock gate up the tree, a level at a time, while the pin that it clocks stays later than the target
proc raise_gate {gate probe target} {
  set clock_pin [$gate findITerm CLK]
  set arrival [get_property $probe arrival_max_rise]
  set start $arrival
  for {set level 0} {$level < 4 && $arrival > $target} {incr level} {
    set net [$clock_pin getNet]
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} { set parent [$input getNet] }
      }
    }
    if {$parent eq "" || $parent eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    set moved [get_property $probe arrival_max_rise]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $moved
  }
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps, target %.1f ps, gate on %s" [get_full_name $probe] $start $arrival $target [[$clock_pin getNet] getName]]
}

# Net that drives the clock tree buffer ahead of a net, or NULL at the root
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} { return [$input getNet] }
    }
  }
  return NULL
}

proc move_clock_pin {pin net} {
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
}

# Clock a gate near a target before the tree's own arrival
# The gate climbs the tree until what it clocks comes early. It then takes whichever comes nearer the
# target: the last level that was late, or the early level through a pad buffer. The pad stands halfway
# between the gate and the tree buffer of the early level, so that the trunk net carries only half the wire
# and the pads of several gates do not crowd one supply rail.
proc advance_gate {gate probe target} {
  global pad_buffers
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set start [get_property $probe arrival_max_rise]
  set arrival $start
  set late_net $net
  set late_arrival $arrival
  for {set level 0} {$level < 4 && $arrival > $target} {incr level} {
    set parent [parent_net $net]
    if {$parent eq "NULL"} break
    set late_net $net
    set late_arrival $arrival
    move_clock_pin $clock_pin $parent
    set net $parent
    set arrival [get_property $probe arrival_max_rise]
  }
  if {$arrival > $target} {
    puts [format "cts: %s clocked at %.1f ps, then %.1f ps, target %.1f ps, no level earlier" [get_full_name $probe] $start $arrival $target]
    return
  }

  # Try each pad size on the early level, halfway from its tree buffer to the gate
  lassign [$gate getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pad_buffers 0]] "[$gate getName]_pad"]
  set padded [odb::dbNet_create $block "[$gate getName]_pad_net"]
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set best ""
  set best_gap [expr {abs($late_arrival - $target)}]
  move_clock_pin $clock_pin $padded
  foreach master $pad_buffers {
    replace_cell [get_cells [$pad getName]] $master
    estimate_parasitics -placement
    set gap [expr {abs([get_property $probe arrival_max_rise] - $target)}]
    if {$gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }

  # Keep the best pad, or go back to the late level without one
  if {$best eq ""} {
    move_clock_pin $clock_pin $late_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    set best none
  } else {
    replace_cell [get_cells [$pad getName]] $best
    estimate_parasitics -placement
  }
  puts [format "cts: %s clocked at %.1f ps, then %.1f ps with pad %s on %s, target %.1f ps" [get_full_name $probe] $start \
    [get_property $probe arrival_max_rise] $best [[$clock_pin getNet] getName] $target]
}

# First register clock pin behind a gate, through the tree's buffers
proc gated_register {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  for {set hops 0} {[llength $queue] && $hops < 64} {incr hops} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [get_pins [$inst getName]/CLK]
      }
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Move each gate up the tree until what it clocks meets the registers' mean arrival
# A gate's own delay, and the buffer that the tree builds behind it, would otherwise clock its macro or
# register group about one tree level after the other registers.
set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
# Clock each macro a set time before the registers' mean
# The macros need 50 ps of hold at every input, and their reads take 218 ps, so an early macro clock
# serves hold at the inputs and setup from the outputs.
set macro_gate_names {}
foreach entry $macro_gates {
  lassign $entry gate macro
  set probe [get_pins [$macro getName]/clk]
  set target [expr {$register_mean - $macro_clock_advance}]
  advance_gate $gate $probe $target
  lappend macro_gate_names [$gate getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names} continue
  set probe [gated_register $inst]
  if {$probe eq ""} continue
  raise_gate $inst $probe [expr {$register_mean + $gate_skew_allowance}]
}

# Even out the tree again under the gates' new places
balance_clock_tree $cts_max_skew

# Stitch the chains again leaf by leaf, now that the leaves exist
restitch_scan_chains
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Time with the built tree and the budgets from its mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew > $::env(STAGE_OUTPUT).skew.rpt

# Repair setup, then hold with the macros' margin, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(STAGE_OUTPUT)
report_clock_skew >> $::env(STAGE_OUTPUT).skew.rpt

save_stage $::env(STAGE_OUTPUT)
